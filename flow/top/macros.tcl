source [file dirname [info script]]/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]

# SLICES
# Each slice is turned so that its port corner faces the hub at the die center.
set north_y [dict get $geometry north_y]
set east_x [dict get $geometry east_x]
set slice_places [dict create \
  0 [list 0.0 $north_y R0] \
  1 [list 0.0 0.0 MX] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x 0.0 R180]]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "zpad_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 711 "Found [llength $slices] zpad_slice instances, expected 4."
}

foreach inst $slices {
  if { ![regexp {u_slice([0-3])$} [$inst getName] -> index] } {
    utl::error FLW 712 "Slice instance [$inst getName] has no index 0 to 3."
  }
  lassign [dict get $slice_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# COMBINER SRAMS
# Two facing pairs, one under the band and one at the foot of the spine, with
# their pin edges turned towards the pin channel between them. The foot pair
# is the head pair mirrored, as the south slices mirror the north ones.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 713 "Found [llength $srams] fakeram_256x128 instances at the top, expected 4."
}

set left_x [dict get $geometry sram_left_x]
set right_x [dict get $geometry sram_right_x]
set head_y [dict get $geometry sram_head_y]
set sram_places [list \
  [list $left_x $head_y MY] \
  [list $right_x $head_y R0] \
  [list $left_x 0.0 R180] \
  [list $right_x 0.0 MX]]

foreach name $srams place $sram_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
