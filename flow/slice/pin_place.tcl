set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_y0 [expr {double([[$block getDieArea] yMin]) / $dbu}]

# PORT CORNER
# Every port goes on the east edge, the one that faces the spine, packed from
# its south end next to the hub up to the SRAM row. The SRAMs block M4 along
# that edge, so no pin may stand beside them or their 2 um keep-out. The ports
# may take every other track of M4 and M6, spread over the stretch.
set sram_y0 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  expr {double([[$inst getBBox] yMin]) / $dbu}
}]]
set top [expr {$sram_y0 - 2.0 - $die_y0}]
set ports [llength [$block getBTerms]]
set places [expr {int($top / 0.096) + int($top / 0.128)}]
if {$places < $ports} {
  utl::error FLW 931 "$ports ports do not fit the $places tracks below the SRAM row"
}
utl::info FLW 930 [format "%d ports on %d tracks of the east edge from 0 to %.1f um" $ports $places $top]
set_io_pin_constraint -direction input -region [format "right:0-%.1f" $top]
set_io_pin_constraint -direction output -region [format "right:0-%.1f" $top]
