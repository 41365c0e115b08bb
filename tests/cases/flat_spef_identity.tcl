# The top alone, with each slice as its timing view, from the parasitics in IDENTITY_SPEF:
# the slack of every timed end, for tests/cases/flat_spef_identity.py to compare.
if {[catch {
    if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
    foreach liberty $::env(IDENTITY_LIBERTY) { read_liberty $liberty }
    read_verilog $::env(IDENTITY_NETLIST)
    link_design zpad_top
    read_spef $::env(IDENTITY_SPEF)
    set ::clock_tree_built 1
    source $::env(IDENTITY_SDC)
    foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $::env(IDENTITY_SPEF)
    set out [open $::env(IDENTITY_REPORT) w]
    foreach side {max min} {
        puts $out "=== $side"
        # The timer's capture runs its body in a scope of its own, so the side is put in first.
        with_output_to_variable text "report_worst_slack -$side -digits 4; report_tns -$side -digits 4"
        puts $out [string trim $text]
        with_output_to_variable text "report_checks -path_delay $side -format end -group_path_count 1000000 -digits 4"
        puts $out [string trim $text]
    }
    puts $out "=== end"
    close $out
} message]} {
    puts "IDENTITY-ERROR: $message"
    exit 1
}
puts "IDENTITY-DONE"
exit 0
