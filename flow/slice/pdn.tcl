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
# M5 straps every 1.8 um keep each cell within 0.9 um of a via stack to its
# rails, also beside the SRAMs, whose grid halo removes the nearest straps,
# and under the clock tree's leaf buffers.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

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
