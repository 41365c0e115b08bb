source [file dirname [info script]]/geometry.tcl

# The stock floorplan step sizes and swaps cells before any later step reads
# the list of cells to leave out.
set_dont_use $::env(DONT_USE_CELLS)

set geometry [top_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]

# Cells sit in the spine, the band and the channels, so the core fills the die.
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) $::env(DIE_AREA)

set spine_width [dict get $geometry spine_width]
utl::info FLW 702 [format "Die %.3f x %.3f um, spine %.3f um, channel %.3f um, band %.3f um." \
  $die_width $die_height $spine_width \
  [expr {[dict get $geometry north_y] - [dict get $geometry slice_height]}] \
  [expr {$die_height - [dict get $geometry band_y]}]]
if { abs($spine_width - $::env(SPINE_UM)) > 5.0 } {
  utl::warn FLW 703 "The slice size gives a spine of $spine_width um against $::env(SPINE_UM) um."
}
