# FLAT TIMING IN LAYPNR'S TIMER
# laypnr's timer slows a gate whose inputs carry one signal, as switching
# together (set_joint_inputs 1, its default). Sign-off's timer reads each arc
# from its table alone, so the flat check turns that off: on run 04's layout,
# the write combiner's line multiply (s0_line into s1_line_low) read -33.2 ps
# with it and +43.7 ps without, against +43.8 ps in sign-off's timer at the top
# alone. The reading with it comes last in the report, for information.
set_joint_inputs 0

proc flat_timer_extra {} {
    set_joint_inputs 1
    section "Inputs switching together summary" {
        report_worst_slack -max -digits 4; report_tns -max -digits 4
        report_worst_slack -min -digits 4; report_tns -min -digits 4
    }
    section "Inputs switching together setup failing ends" {
        report_checks -path_delay max -format end -group_path_count 20 -slack_max 0 -digits 4
    }
    set_joint_inputs 0
}
