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
# The slices' signals end at M6, and the top routes almost nothing across
# them, so M7 over each slice is a dense mesh: 0.544 um straps 0.096 um apart,
# 42% of the layer for each rail, joined to every M6 supply pin of the slice
# and every M8 strap.
# The drop analysis takes a slice's current in at the middle of each M6 pin,
# so the two rails' straps meet there. The stripes come out 0.536 um west of
# where the offset alone puts them, so that is added, and the strap centers
# then lie within 0.41 um of each slice's middle.
# Each M6 pin crossing takes a full array of V6 cuts (7 by 4, 46 nm apart)
# instead of the core grid's sparse one, since the slice's current leaves its
# pins there.
set strap_width 0.544
set strap_spacing 0.096
set strap_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zpad_slice"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set left [expr {[$box xMin] / double([$block getDbUnitsPerMicron]) - 3.0}]
  set first [expr {$middle - $strap_spacing / 2.0 - $strap_width - $left + 0.536}]
  set offset [expr {$first - floor($first / $strap_pitch) * $strap_pitch}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name -halo {3.0 1.0 3.0 1.0}
  add_pdn_stripe -grid $name -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
}

# COMBINER SRAMS
# The SRAMs' M4 rails are joined by M5 straps across each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
