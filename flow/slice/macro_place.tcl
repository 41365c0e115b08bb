set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(SRAM_CHANNEL_WIDTH)

# SRAMS BY LANE AND BANK
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {lane\D*(\d+).*bank\D*(\d+)} $name -> lane bank]} {
    utl::error FLW 901 "SRAM $name does not name its lane and bank"
  }
  if {[dict exists $srams $lane $bank]} {
    utl::error FLW 902 "two SRAMs for lane $lane bank $bank"
  }
  dict set srams $lane $bank $inst
}
if {[dict size $srams] != 2 || [dict size [dict get $srams 0]] != 4 || [dict size [dict get $srams 1]] != 4} {
  utl::error FLW 903 "expected four banks in each of two lanes"
}

# FACING PAIRS ALONG THE NORTH EDGE
# Pair k holds bank k of both lanes, with their pin edges facing across the
# channel. The outer pairs sit flush with the core edges, so that no row
# narrower than a tap spacing is left beside them.
set master [[dict get $srams 0 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $width + $channel}]
set step [expr {($core_x1 - $core_x0 - $pair_width) / 3.0}]
set site_width 0.054
set row_height 0.27
set y [expr {floor(($core_y1 - $height) / $row_height) * $row_height}]

for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_x0 + round($bank * $step / $site_width) * $site_width}]
  if {$bank == 3} {
    set x [expr {$core_x1 - $pair_width}]
  }
  set lane0 [dict get $srams 0 $bank]
  set lane1 [dict get $srams 1 $bank]
  place_macro -macro_name [$lane0 getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$lane1 getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

foreach lane {0 1} {
  foreach bank {0 1 2 3} {
    set inst [dict get $srams $lane $bank]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 904 [format "lane %d bank %d %s at %.3f %.3f %s" $lane $bank [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
