set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins, which the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# PIN CHANNELS
# The horizontal filters sit between the facing SRAMs, so each channel gets M5
# straps at a third of the pitch. Their offset keeps the regular straps on the
# same tracks, where the two sets merge.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || [$inst getOrient] ne "MY"} continue
  lappend channels [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
foreach left [lsort -real $channels] {
  set first [expr {ceil(($left - $core_x0 - 0.3) / 1.8) * 1.8 + 0.3}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 \
    -offset $first -number_of_straps [expr {int($::env(SRAM_CHANNEL_WIDTH) / 1.8)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 rails across the macro. M5 straps over each
# macro join them and carry their current up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
