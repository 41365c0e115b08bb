source [file dirname [info script]]/../common/pdn_cut_pitch.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 to M6 follow the slice's own grid in the spine, the band and the channels.
# M7 crosses the whole die and lands on every slice's M6 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 carry power only, as 2 um straps (the layers' widest) at the
# 1 um spacing that wide parallel runs need, so each rail covers a third.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of V6 to V8.
connect_m6_to_m7 top
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices' signals end at M6, so M7 over them is a dense mesh: 0.544 um
# straps at 2.176 um, a quarter of the layer for each rail, joined to every
# M6 supply pin of the slice and every M8 strap. The top's signals that cross
# the slices keep the other half of the layer.
# The drop analysis takes a slice's current in at the middle of each M6 pin,
# so a strap of each rail runs 0.544 um to either side of each slice's
# middle. The stripes came out 0.536 um west of where this offset alone puts
# them in a first build of the grid, so that is added.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zpad_slice"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set left [expr {[$box xMin] / double([$block getDbUnitsPerMicron]) - 3.0}]
  set first [expr {$middle - 0.816 - $left + 0.536}]
  set offset [expr {$first - floor($first / 2.176) * 2.176}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name -halo {3.0 1.0 3.0 1.0}
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset $offset
  connect_m6_to_m7 $name
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
}

# COMBINER SRAMS
# The SRAMs' M4 rails are joined by M5 straps across each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
