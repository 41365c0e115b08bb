set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# PORT EDGE
# Every port goes on the east edge, the one that faces the spine, on M6 with a
# free track between pins, so that each pin has a straight M6 track into the
# spine at the top. M4 pins packed below the SRAM row left the top's router
# with shorts at the pin corners, and the SRAMs close M4 beside them.
set ports [llength [$block getBTerms]]
set places [expr {int(($height - 2.0) / 0.128)}]
if {$places < $ports} {
  utl::error FLW 931 "$ports ports do not fit the $places M6 places of the east edge"
}
utl::info FLW 930 [format "%d ports on %d places of the east edge" $ports $places]
set_io_pin_constraint -direction input -region [format "right:1.0-%.1f" [expr {$height - 1.0}]]
set_io_pin_constraint -direction output -region [format "right:1.0-%.1f" [expr {$height - 1.0}]]
