# MOVES AT THE FRAME PORT'S WINDOWS
# The frame port's inputs reach registers through a narrow window: 438 ps of
# the 673.4 ps period lie outside the block at SS, and hold is checked from an
# outside delay of 0 at FF. The layout's own timer counts port budgets given
# with -reference_pin from the reference register's early arrival, so the
# routed repairs read these ends a few picoseconds off, both ways, and the
# top's last misses lay there (runs/closure_08.rst).
#
# This script reads the routed top as the sign-off timer does: OpenSTA in
# OpenROAD, parasitics extracted with the kit's rules and the cuts'
# resistance, the functional constraints, SS and FF with their own libraries.
# Both corners are loaded at once, which read the top of run 07 0.6 ps
# harsher at SS and 0.4 ps harsher at FF than one corner a session does.
# On every register end that misses setup, or hold, by less than its margin,
# it tries each combinational cell of the path in the other threshold voltage
# (SLVT for setup, LVT for hold, and for a buffer on a hold path also the
# kit's regular voltage, which nothing else in the flow uses) and in the
# neighbouring drives, and the last clock buffer ahead of the register the
# other way round (a faster one clocks the register earlier, for hold). It
# keeps the change that gains most at the end while no other end that the
# cell reaches, on either side, falls further below a guard that lies under
# the margin, and neither side loses negative slack in sum. Hold is mended
# first in each round, setup then.
#
# With WINDOW_COPIES set to 1, an end that still misses setup may then take
# the cell after a buffer from up to three buffers further ahead: the cell
# itself where it drives only that path, otherwise a copy of it. A trial
# takes the extraction off the nets that it touches, and on run 07's top the
# copy kept for u_aw_channel.output_valid left it 1.4 ps short of hold once
# routed, so the flow leaves copies off (runs/closure_08.rst).
#
# The kept changes are written for the layout's ECO stage, which routes them.
# Registers and clock gates are left alone.
#
# Inputs (environment): WINDOW_DEF, WINDOW_LEFS, WINDOW_SS_LIBS,
# WINDOW_FF_LIBS, WINDOW_SDC, FLOW_ROOT, PLATFORM_DIR, WINDOW_SETUP_MARGIN,
# WINDOW_HOLD_MARGIN, WINDOW_SETUP_GUARD, WINDOW_HOLD_GUARD,
# WINDOW_COPY_MARGIN, WINDOW_COPIES (1 or 0), WINDOW_EDITS. WINDOW_SPEF_AGAIN,
# if set, reads the extraction that an earlier run wrote beside the edits
# instead of extracting.

set setup_margin $::env(WINDOW_SETUP_MARGIN)
set hold_margin $::env(WINDOW_HOLD_MARGIN)
set guards(setup) $::env(WINDOW_SETUP_GUARD)
set guards(hold) $::env(WINDOW_HOLD_GUARD)

foreach lef $::env(WINDOW_LEFS) { read_lef $lef }
define_corners SS FF
foreach lib $::env(WINDOW_SS_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(WINDOW_FF_LIBS) { read_liberty -corner FF $lib }
read_def $::env(WINDOW_DEF)

# EXTRACTION
# The kit's one set of rules serves both corners; the cuts take the
# platform's via resistance, in ohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set tech [ord::get_db_tech]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
set spef [file rootname $::env(WINDOW_EDITS)].spef
if {![info exists ::env(WINDOW_SPEF_AGAIN)] || ![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
foreach corner {SS FF} { read_spef -corner $corner $spef }

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLOW_ROOT)
source $::env(WINDOW_SDC)
cd $here
set_propagated_clock [all_clocks]

# CELL VARIANTS
# A name is BASE x DRIVE [f] _ASAP7_75t_ VT. The flow uses LVT (L) and SLVT
# (SL) only; drives that the flow does not use (x1p, xp) stay out.
proc window_parts {name} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|SL|R)$} $name -> base drive fast vt]} { return {} }
  return [list $base $drive $fast $vt]
}

# A buffer of the data path may also take the regular threshold voltage (R)
# for hold, which no other step of the flow uses: the input ports' read-data
# registers sit behind chains of the weakest LVT buffers, whose smaller sizes
# are no slower at their light loads.
proc window_variants {name side {regular 0}} {
  set parts [window_parts $name]
  if {$parts eq {}} { return {} }
  lassign $parts base drive fast vt
  # Voltages that may take this cell's place: faster ones for setup, slower
  # ones for hold.
  if {$side eq "setup"} {
    set voltages [expr {$vt eq "L" ? {L SL} : [list $vt]}]
  } else {
    set voltages [expr {$vt eq "SL" ? {SL L} : [list $vt]}]
    if {$regular && $base eq "BUF" && "R" ni $voltages} { lappend voltages R }
  }
  # Every cell of this function in those voltages, at this drive or the next
  # two drives up (setup) or down (hold); a drive's plain and f cells differ,
  # so both are tried.
  set cells {}
  set drives {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
    set other [get_name $lib_cell]
    set other_parts [window_parts $other]
    if {$other_parts eq {}} continue
    lassign $other_parts other_base other_drive other_fast other_vt
    if {$other_base ne $base || $other_vt ni $voltages || $other eq $name} continue
    if {$side eq "setup" && $other_drive < $drive} continue
    if {$side eq "hold" && $other_drive > $drive} continue
    lappend cells [list $other_drive $other]
    lappend drives $other_drive
  }
  set drives [lsort -integer -unique $drives]
  if {$side eq "setup"} {
    set near [lrange [lsearch -all -inline -not -exact $drives $drive] 0 1]
  } else {
    set near [lrange [lsearch -all -inline -not -exact $drives $drive] end-1 end]
  }
  set found {}
  foreach pair $cells {
    if {[lindex $pair 0] == $drive || [lindex $pair 0] in $near} { lappend found [lindex $pair 1] }
  }
  return [lsort -unique $found]
}

proc window_end_slack {pin side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [sta::find_timing_paths -path_delay $delay -to $pin -endpoint_path_count 1 -group_path_count 1]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

# Worst slack and the sum of negative slack in ps, which the timer keeps up
# to date as cells change.
proc window_worst {side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
proc window_tns {side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  return [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
}
# What the ends lack of a margin, summed: for reports only, since it walks
# every end within the margin.
proc window_short {side margin} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set total 0.0
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set total [expr {$total + $margin - [get_property $end slack]}]
  }
  return $total
}

# What the ends that a cell reaches lack of a margin, summed, but for one
# end: for a cell of a data path, the ends of the paths through its output;
# for a clock buffer, the paths into and out of the registers that it clocks.
proc window_local_short {inst_name kind side margin {skip ""}} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set inst [get_cells $inst_name]
  set output [get_pins -of_objects $inst -filter "direction==output"]
  if {$kind eq "clock"} {
    set sinks [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] { $pin instance }]
    set searches [list [list -to $sinks] [list -from $sinks]]
  } else {
    set searches [list [list -through $output]]
  }
  set total 0.0
  set seen {}
  foreach search $searches {
    foreach end [sta::find_timing_paths -path_delay $delay {*}$search -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $end endpoint]]
      if {$name eq $skip || [dict exists $seen $name]} continue
      dict set seen $name 1
      set total [expr {$total + $margin - [get_property $end slack]}]
    }
  }
  return $total
}

# The same for the paths through a net.
proc window_net_short {net side margin {skip ""}} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set total 0.0
  foreach end [sta::find_timing_paths -path_delay $delay -through [get_nets $net] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin] {
    if {[get_full_name [get_property $end endpoint]] eq $skip} continue
    set total [expr {$total + $margin - [get_property $end slack]}]
  }
  return $total
}

proc window_movable {inst} {
  set cell [get_property $inst ref_name]
  if {[string match *DFF* $cell] || [string match SDF* $cell] || [string match ICG* $cell] || [string match DHL* $cell]} { return 0 }
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock] || [string match fakeram* [$master getName]]} { return 0 }
  return 1
}

set edits {}
proc window_round {side margin other other_margin} {
  upvar #0 edits edits
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set changed 0
  # The ends and the cells of their paths, from the end back, are read before
  # any change, since a change voids the timer's paths.
  set work {}
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    set stop [get_property $end endpoint]
    if {[get_property $stop is_port]} continue
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {[window_movable $inst]} { set cells [linsert $cells 0 [list [get_full_name $inst] $side 1 data]] }
    }
    # The last buffer of the capture clock: a faster one clocks the register
    # earlier, for hold, and a slower one later, for setup.
    set clock_pin [get_pins -quiet [get_full_name [$stop instance]]/CLK]
    if {[llength $clock_pin]} {
      set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
      if {[llength $driver] == 1 && ![get_property $driver is_port]} {
        set leaf [$driver instance]
        if {[string match BUF* [get_property $leaf ref_name]]} {
          lappend cells [list [get_full_name $leaf] [expr {$side eq "setup" ? "hold" : "setup"}] 0 clock]
        }
      }
    }
    lappend work [get_full_name $stop] $cells
  }
  foreach {stop_name cells} $work {
    foreach item $cells {
      lassign $item inst_name direction regular kind
      set before [window_end_slack [get_pins $stop_name] $side]
      if {$before >= $margin} break
      set inst [get_cells $inst_name]
      set cell [get_property $inst ref_name]
      set tns_before [window_tns $side]
      set other_tns_before [window_tns $other]
      # No other end that the cell reaches may lose slack below its guard,
      # which lies under the margin that the ends are mended to.
      set guard $::guards($side)
      set other_guard $::guards($other)
      set local_before [window_local_short $inst_name $kind $side $guard $stop_name]
      set other_local_before [window_local_short $inst_name $kind $other $other_guard]
      set best $cell
      set best_slack $before
      foreach candidate [window_variants $cell $direction $regular] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set after [window_end_slack [get_pins $stop_name] $side]
        if {$after > $best_slack + 0.2 \
            && [window_tns $side] >= $tns_before - 0.2 && [window_tns $other] >= $other_tns_before - 0.2 \
            && [window_local_short $inst_name $kind $side $guard $stop_name] <= $local_before + 0.1 \
            && [window_local_short $inst_name $kind $other $other_guard] <= $other_local_before + 0.1} {
          set best $candidate
          set best_slack $after
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {$best ne $cell} {
        incr changed
        dict set edits $inst_name $best
        puts "WINDOW: $side $inst_name $cell -> $best, [format %.2f $before] to [format %.2f $best_slack] ps at $stop_name"
      }
    }
  }
  return $changed
}

proc window_report {label} {
  puts [format "WINDOW: %s setup %.2f ps (%.1f short of %s), hold %.2f ps (%.1f short of %s)" $label \
    [window_worst setup] [window_short setup $::setup_margin] $::setup_margin \
    [window_worst hold] [window_short hold $::hold_margin] $::hold_margin]
}

window_report before
for {set round 1} {$round <= 4} {incr round} {
  set changed [window_round hold $hold_margin setup $setup_margin]
  incr changed [window_round setup $setup_margin hold $hold_margin]
  window_report "round $round ($changed changes)"
  if {!$changed} break
}

# COPIES AHEAD OF BUFFERS
# Where the registers behind one input need a short path at SS and others a
# long one at FF, the hold buffers that the input shares sit on both. An end
# that still misses setup takes the cell after such a buffer from up to three
# buffers further ahead: the cell itself where it drives only this path,
# otherwise a copy of it that drives only this path's next pin. The new or
# moved wires have no extraction here, so a change stands only with a margin
# of its own on top, and the layout's router and extraction judge it again.
set clone_margin [expr {$setup_margin + $::env(WINDOW_COPY_MARGIN)}]
set copies 0
proc window_pin_net {pin} { get_full_name [get_nets -of_objects $pin] }

proc window_path_stages {stop_name} {
  set end [lindex [sta::find_timing_paths -path_delay max -to [get_pins $stop_name] -endpoint_path_count 1 -group_path_count 1] 0]
  set stages {}
  set last_in ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] eq "input"} { set last_in [get_full_name $pin]; continue }
    lappend stages [list [get_full_name [$pin instance]] $last_in [get_full_name $pin]]
  }
  return [list $stages [get_full_name [get_property $end endpoint]]]
}

proc window_is_buffer {inst_name} {
  string match BUF* [get_property [get_cells $inst_name] ref_name]
}

set copy_ends {}
if {$::env(WINDOW_COPIES)} {
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack] {
    lappend copy_ends [get_full_name [get_property $end endpoint]]
  }
}
foreach stop_name $copy_ends {
  if {[get_property [get_pins $stop_name] is_port]} continue
  set before [window_end_slack [get_pins $stop_name] setup]
  if {$before >= $setup_margin} continue
  lassign [window_path_stages $stop_name] stages end_pin
  set best {}
  set best_slack $before
  set hold_floor [expr {min([window_worst hold], $hold_margin)}]
  set hold_tns_before [window_tns hold]
  set setup_tns_before [window_tns setup]
  # Each stage C whose input comes from a buffer, with each source ahead of
  # one to three buffers in a row.
  for {set k [expr {[llength $stages] - 1}]} {$k >= 1} {incr k -1} {
    lassign [lindex $stages $k] c_name c_in c_out
    if {![window_movable [get_cells $c_name]] || [window_is_buffer $c_name]} continue
    set next_pin [expr {$k + 1 < [llength $stages] ? [lindex [lindex $stages [expr {$k + 1}]] 1] : $end_pin}]
    set sources {}
    for {set j [expr {$k - 1}]} {$j >= 0 && $j >= $k - 3} {incr j -1} {
      lassign [lindex $stages $j] b_name b_in b_out
      if {![window_is_buffer $b_name] || $b_in eq ""} break
      lappend sources [window_pin_net [get_pins $b_in]]
    }
    set c_net [window_pin_net [get_pins $c_out]]
    set net_shorts {}
    foreach net [concat $sources [list $c_net]] {
      dict set net_shorts $net [list [window_net_short $net setup $setup_margin $stop_name] [window_net_short $net hold $hold_margin]]
    }
    set fanout [llength [get_pins -of_objects [get_nets $c_net] -filter "direction==input"]]
    set in_net [window_pin_net [get_pins $c_in]]
    foreach source $sources {
      if {$fanout == 1} {
        disconnect_pin $in_net [get_pins $c_in]
        connect_pin $source [get_pins $c_in]
        set move [list reconnect $c_in $source]
      } else {
        set copy_name "window_copy_[expr {$copies + 1}]"
        make_instance $copy_name [lindex [get_lib_cells */[get_property [get_cells $c_name] ref_name]] 0]
        make_net ${copy_name}_net
        foreach pin [get_pins -of_objects [get_cells $c_name]] {
          set port [get_property $pin lib_pin_name]
          if {[get_property $pin direction] eq "output"} {
            connect_pin ${copy_name}_net [get_pins $copy_name/$port]
          } elseif {[get_full_name $pin] eq $c_in} {
            connect_pin $source [get_pins $copy_name/$port]
          } elseif {[llength [get_nets -quiet -of_objects $pin]]} {
            connect_pin [window_pin_net $pin] [get_pins $copy_name/$port]
          }
        }
        disconnect_pin $c_net [get_pins $next_pin]
        connect_pin ${copy_name}_net [get_pins $next_pin]
        set move [list copy $copy_name $c_name [get_property [get_pins $c_in] lib_pin_name] $source $next_pin]
      }
      set after [window_end_slack [get_pins $stop_name] setup]
      set good [expr {$after > $best_slack + 0.5 && $after >= $clone_margin \
        && [window_worst hold] >= $hold_floor - 0.05 && [window_tns hold] >= $hold_tns_before - 0.2 \
        && [window_tns setup] >= $setup_tns_before + 0.5}]
      dict for {net shorts} $net_shorts {
        if {[window_net_short $net setup $setup_margin $stop_name] > [lindex $shorts 0] + 0.1
            || [window_net_short $net hold $hold_margin] > [lindex $shorts 1] + 0.1} { set good 0 }
      }
      puts [format "WINDOW: try %s: %.2f ps at %s%s" $move $after $stop_name [expr {$good ? "" : ", not kept"}]]
      # Undo, and keep the best in the end.
      if {$fanout == 1} {
        disconnect_pin $source [get_pins $c_in]
        connect_pin $in_net [get_pins $c_in]
      } else {
        disconnect_pin ${copy_name}_net [get_pins $next_pin]
        connect_pin $c_net [get_pins $next_pin]
        delete_instance [get_cells $copy_name]
        delete_net [get_nets ${copy_name}_net]
      }
      if {$good} {
        set best $move
        set best_slack $after
      }
    }
  }
  if {$best eq {}} continue
  # Make the kept move again.
  if {[lindex $best 0] eq "reconnect"} {
    lassign $best - pin_name source
    disconnect_pin [window_pin_net [get_pins $pin_name]] [get_pins $pin_name]
    connect_pin $source [get_pins $pin_name]
  } else {
    incr copies
    lassign $best - copy_name c_name c_port source next_pin
    set c_net [window_pin_net [get_pins $c_name/[lindex [lmap p [get_pins -of_objects [get_cells $c_name]] { if {[get_property $p direction] eq "output"} { get_property $p lib_pin_name } else continue }] 0]]]
    make_instance $copy_name [lindex [get_lib_cells */[get_property [get_cells $c_name] ref_name]] 0]
    make_net ${copy_name}_net
    foreach pin [get_pins -of_objects [get_cells $c_name]] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        connect_pin ${copy_name}_net [get_pins $copy_name/$port]
      } elseif {$port eq $c_port} {
        connect_pin $source [get_pins $copy_name/$port]
      } elseif {[llength [get_nets -quiet -of_objects $pin]]} {
        connect_pin [window_pin_net $pin] [get_pins $copy_name/$port]
      }
    }
    disconnect_pin $c_net [get_pins $next_pin]
    connect_pin ${copy_name}_net [get_pins $next_pin]
  }
  lappend moves $best
  puts [format "WINDOW: kept %s: %.2f to %.2f ps at %s" $best $before $best_slack $stop_name]
}
window_report "after copies"

# Ends still short of their margin.
foreach side {setup hold} margin [list $setup_margin $hold_margin] {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    puts [format "WINDOW: short %s %.2f ps %s from %s" $side [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
}

set out [open $::env(WINDOW_EDITS) w]
puts $out "# Cell changes at the frame port's windows, written by flow/top/window_moves.tcl."
dict for {inst_name cell} $edits {
  puts $out [list replace_cell $inst_name $cell]
}
if {[info exists moves]} {
  foreach move $moves { puts $out $move }
}
close $out
puts "WINDOW: [dict size $edits] cells changed"
