# Reports run inside a catch of the timer's own, so an error is caught here and raised again.
proc section {title body} {
    set ::section_error ""
    with_output_to_variable text [format {if {[catch {%s} caught]} { set ::section_error $caught }} $body]
    if {$::section_error ne ""} { error "$title: $::section_error" }
    puts $::report "=== $title"
    puts $::report [string trimright $text]
    puts $::report ""
    flush $::report
    return $text
}

# Drivers without parasitics whose nets reach a load, then drivers whose nets lack some of their loads.
# A dangling output (a spare carry, an unread SRAM bit) has nothing to time. The listing indents each
# driver by one space and each load of a partly annotated driver by two.
proc unannotated_drivers {text} {
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        error "parasitic annotation: unread report"
    }
    set loaded {}
    set partial {}
    set block ""
    foreach line [split $text "\n"] {
        if {[string match "Found * partially *" $line]} { set block partial; continue }
        if {[string match "Found *" $line]} { set block whole; continue }
        if {![regexp {^ (\S.*)$} $line -> name]} continue
        set name [string trim $name]
        if {$block eq "partial"} { lappend partial $name; continue }
        # A name that can't be found again counts as loaded. A port's net carries the port's name.
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $name]
            if {$net in {"" NULL}} { lappend loaded $name; continue }
        } else {
            set pin [get_pins -quiet $name]
            if {$pin in {"" NULL}} { lappend loaded $name; continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
        }
        with_output_to_variable connections [list report_net [get_full_name $net]]
        if {![regexp {Number of loads: (\d+)} $connections -> loads]} { error "report_net [get_full_name $net]: unread report" }
        if {$loads} { lappend loaded $name }
    }
    return [list $loaded $partial]
}

proc step {name} { puts "FLAT-STEP $name [clock seconds]" }

if {[catch {
    set report [open $::env(FLAT_REPORT) w]
    set paths $::env(FLAT_PATHS)
    # The kit's Liberty warns of its timing groups from output ports by the thousand.
    if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }

    # LIBRARIES AND NETLISTS
    step libraries
    # openroad links into its database, which needs the cells' LEF and keeps the hierarchy only with -hier.
    foreach lef $::env(FLAT_LEF) { read_lef $lef }
    foreach liberty $::env(FLAT_LIBERTY) { read_liberty $liberty }
    read_verilog $::env(FLAT_SLICE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design {*}$::env(FLAT_LINK_OPTIONS) zpad_top
    # Sign-off's timer reads each arc from its Liberty table alone. A timer with a model beyond the tables
    # gets its settings from FLAT_TIMER_TCL, so that the check times as sign-off does; that file may also
    # define flat_timer_extra, whose sections come last and are figures for information only.
    if {[info exists ::env(FLAT_TIMER_TCL)] && $::env(FLAT_TIMER_TCL) ne ""} { source $::env(FLAT_TIMER_TCL) }

    step link_check
    # A cell that no library or module defines is linked as an empty box, which would time as no path at all.
    # Taps and fillers have no Liberty either, but they connect no signal.
    set leaves 0
    set unlinked {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
        incr leaves
        if {[get_property $instance liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $instance]]} {
            lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    if {[llength $unlinked]} { error "[llength $unlinked] instances have no library cell, first [lrange $unlinked 0 4]" }

    set slices [lsort [lmap cell [get_cells -filter "ref_name == zpad_slice" *] { get_full_name $cell }]]
    if {![llength $slices]} { error "zpad_top holds no instance of zpad_slice" }
    # An empty module of the same name in the top's netlist would stand in for the slice.
    foreach slice $slices {
        if {![llength [get_cells -quiet $slice/*]]} { error "$slice holds no cell" }
    }
    puts $report "=== Design"
    puts $report "leaf cells $leaves"
    puts $report "slices $slices"
    puts $report ""

    # PARASITICS
    step parasitics
    # One file of the whole die (scripts/flat_spef.py), or each level's, a slice's under its instance.
    set stitched [expr {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""}]
    if {$stitched} {
        read_spef $::env(FLAT_SPEF)
    } else {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }
    }

    # CONSTRAINTS
    step constraints
    # The SDC measures its port budgets from the mean clock arrival at the registers, so it comes after the parasitics.
    set ::clock_tree_built 1
    source $::env(FLAT_SDC)
    foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # The timer keeps each net's reduced model from the SDC's first arrival on, which the later port loads
    # do not reach, so the top's nets are read again. A slice holds no port net of the top.
    read_spef [expr {$stitched ? $::env(FLAT_SPEF) : $::env(FLAT_TOP_SPEF)}]

    # PARASITIC ANNOTATION
    step annotation
    section "Parasitic annotation" { report_parasitic_annotation }
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    lassign [unannotated_drivers $listing] loaded partial
    puts $report "=== Loaded unannotated drivers"
    puts $report "loaded unannotated drivers [llength $loaded]"
    foreach name [lrange $loaded 0 99] { puts $report "  $name" }
    puts $report "partially annotated drivers [llength $partial]"
    foreach name [lrange $partial 0 99] { puts $report "  $name" }
    puts $report ""

    # SLACK
    step slack
    section "Setup summary" { report_worst_slack -max -digits 4; report_tns -max -digits 4 }
    section "Hold summary" { report_worst_slack -min -digits 4; report_tns -min -digits 4 }
    section "Setup worst paths" {
        report_checks -path_delay max -group_path_count $::paths -format full_clock_expanded -fields {slew cap fanout} -digits 2
    }
    section "Hold worst paths" {
        report_checks -path_delay min -group_path_count $::paths -format full_clock_expanded -fields {slew cap fanout} -digits 2
    }
    # Port budgets count from the die's mean clock arrival here, and from the top's own registers' mean at
    # the top alone; the gap between the two moves every port path's slack between the readings.
    # The arrivals come from the sign-off constraints' own helper, as the SDC's budgets do (in ps, midway
    # between early and late); a timer whose helper lacks it fails here.
    # The helper gives {corner {pin ps}} in a timer without OpenSTA's inner commands, and {pin {corner seconds}}
    # in OpenSTA.
    set arrivals {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        if {[info commands ::clock_arrival::sinks] ne ""} {
            set found {}
            dict for {corner pins} [::clock_arrival::sinks [get_name $clock]] {
                dict for {pin time} $pins { lappend found $pin $time }
            }
        } elseif {[info commands ::clock_arrival::measure] ne ""} {
            lassign [::clock_arrival::measure [get_name $clock]] name pins means
            set found {}
            dict for {pin corners} $pins {
                dict for {corner time} $corners { lappend found $pin [expr {$time * 1e12}] }
            }
        } else {
            error "clock arrival: the constraints' helper gives no register arrivals in this timer"
        }
        foreach {pin time} $found {
            set level [expr {[regexp {^u_slice\d/} [get_full_name $pin]] ? "slices" : "top"}]
            dict lappend arrivals $level $time
            dict lappend arrivals die $time
        }
    }
    if {![dict exists $arrivals top] || ![dict exists $arrivals slices]} { error "clock arrival: no registers of the top or of the slices" }
    puts $report "=== Clock arrival"
    foreach level {top slices die} {
        set times [dict get $arrivals $level]
        puts $report [format "mean %s %.4f registers %d" $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
    puts $report ""
    section "Setup failing ends between registers" {
        report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 1000000 -slack_max 0 -digits 4
    }
    section "Setup failing ends" { report_checks -path_delay max -format end -group_path_count 1000000 -slack_max 0 -digits 4 }
    section "Hold failing ends" { report_checks -path_delay min -format end -group_path_count 1000000 -slack_max 0 -digits 4 }
    if {[info commands flat_timer_extra] ne ""} {
        step extra
        flat_timer_extra
    }
    step end
    puts $report "=== End"
    close $report
} message]} {
    puts "FLAT-ERROR: $message"
    puts $::errorInfo
    exit 1
}
puts "FLAT-DONE"
exit 0
