# GRID
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# MACRO SIZES
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 701 "No LEF master $name is loaded."
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# TOP GEOMETRY
# Every hook takes the die, slice, band and SRAM coordinates from here, in
# microns, so that they agree on one snapped floorplan.
proc top_geometry {} {
  set rows [[ord::get_db_block] getRows]
  if { [llength $rows] } {
    set site [[lindex $rows 0] getSite]
  } else {
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if { $site != "NULL" } {
        break
      }
    }
  }
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  lassign [master_size zpad_slice] slice_width slice_height
  lassign [master_size fakeram_256x128] sram_width sram_height

  set north_y [snap_up [expr {$slice_height + $::env(SLICE_CHANNEL_UM)}] $row_height]
  set band_y [expr {$north_y + $slice_height}]
  set die_height [snap_up [expr {$band_y + $::env(BAND_UM)}] $row_height]

  # The outline is held at 2:1, so the spine takes what the slices leave.
  set die_width [expr {2.0 * $die_height}]
  set east_x [snap_down [expr {$die_width - $slice_width}] $site_width]
  set center_x [expr {$die_width / 2.0}]

  set half_channel [expr {$::env(SRAM_PIN_CHANNEL_UM) / 2.0}]
  set sram_left_x [snap_down [expr {$center_x - $half_channel - $sram_width}] $site_width]
  set sram_right_x [snap_up [expr {$center_x + $half_channel}] $site_width]
  set sram_head_y [snap_down [expr {$band_y - $sram_height}] $row_height]

  return [dict create \
    site_width $site_width row_height $row_height \
    die_width $die_width die_height $die_height \
    slice_width $slice_width slice_height $slice_height \
    sram_width $sram_width sram_height $sram_height \
    north_y $north_y band_y $band_y east_x $east_x center_x $center_x \
    spine_width [expr {$east_x - $slice_width}] \
    sram_left_x $sram_left_x sram_right_x $sram_right_x \
    sram_head_y $sram_head_y]
}
