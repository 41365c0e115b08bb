# SIZING ECO ON THE ROUTED TOP
# The routed repair prices most nets with quick estimates, and on the top's
# long wires behind small buffers these read up to 35 ps early (run Y1 of
# Closure 03: beat_data[62] into the enable of the staging clock gate g_stage[7],
# +13.0 ps on the repair's estimate, -14.9 ps on exact extraction, -22.5 ps at
# sign-off). This stage times the routed design on exact extraction, gives the
# cells of each path into a register that misses, or meets by less than the
# margin, a stronger cell of the same function and threshold voltage where
# that gains slack at its end without losing any in total, and routes and
# extracts the changed nets again. A faster cell can take hold slack at FF, on a path from
# an input port above all, so a change stands only if the worst hold slack
# stays at least the lower of its value before and the hold margin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_INPUT) 5_route.sdc
source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_ROOT)/flow/common/cut_resistance.tcl

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set margin $::env(TOP_ECO_MARGIN)
set port_margin $::env(TOP_ECO_PORT_MARGIN)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set dont_use_patterns $::env(DONT_USE_CELLS)

# Sign-off's timer reads each arc from its table alone; laypnr's also slows
# a gate whose inputs carry one signal, as switching together. On run 04's
# layout the write combiner's line multiply (s0_line into s1_line_low) read
# -33.2 ps with that and +43.7 ps without, against +43.8 ps at sign-off.
set_joint_inputs 0
follow_edits
extract_parasitics -for_timing -exact -ext_model_file $rules

proc eco_usable {name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# Stronger cells of the same function and threshold voltage, weakest first.
proc eco_stronger {cell_name} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $cell_name -> base drive fast vt]} {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells */${base}x*_$vt] {
    set other [get_name $lib_cell]
    if {![regexp "^${base}x(\[0-9\]+)(f?)_${vt}\$" $other -> other_drive other_fast]} continue
    if {$other_drive <= $drive || ![eco_usable $other]} continue
    lappend found [list $other_drive $other]
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# A buffer kept from repair whose input comes straight from a port.
proc eco_is_port_buffer {db_inst} {
  if {![$db_inst isDoNotTouch] || ![string match BUF* [[$db_inst getMaster] getName]]} { return 0 }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
  }
  return 0
}

proc eco_end_slack {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1 -group_path_count 1]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

proc eco_tns {} { sta::total_negative_slack_cmd max }
proc eco_worst_hold {} {
  with_output_to_variable text { report_worst_slack -min -digits 4 }
  if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} { error "ECO: unread hold slack: $text" }
  return $slack
}

# An output port fed from a slice's pin: the scan chains' outputs, which
# cross the die to its west edge behind small buffers. The flat die reads
# them harsher than the top alone, since the slice's timing view leaves out
# the clock's and the wire's share that flat timing sees: scan_out[33] met by
# 11.8 ps at the top's sign-off and missed by 1.5 ps flat (run AF). The ECO
# takes them with a margin of their own, in laypnr's reading of port budgets,
# which counts from the reference register's early arrival and so reads them
# about 40 ps harsher than sign-off does (scan_out[33]: -31.5 ps).
proc eco_from_block {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} { return 0 }
  set inst [get_property $start instance]
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

set changed 0
set tried 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    if {![get_property [get_property $end endpoint] is_port]} { lappend ends $end $margin }
  }
  foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $port_margin -sort_by_slack] {
    if {[eco_from_block $end]} { lappend ends $end $port_margin }
  }
  set gained 0
  foreach {end end_margin} $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    if {![get_property $stop is_port]} {
      set stop_inst [get_property $stop instance]
      if {[get_property $stop_inst is_hierarchical] || [[[sta::sta_to_db_inst $stop_inst] getMaster] isBlock]} continue
    }
    set stop_name [get_full_name $stop]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set inst [get_property $pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock]} continue
      # Input ports' buffers are kept from repair, but may take a stronger
      # size; other cells kept from repair stay as they are.
      set port_buffer [eco_is_port_buffer $db_inst]
      if {[$db_inst isDoNotTouch] && !$port_buffer} continue
      set cell [get_property $inst ref_name]
      if {[string match *DFF* $cell] || [string match ICG* $cell] || [string match SDF* $cell]} continue
      set before [eco_end_slack $stop_name]
      if {$before >= $end_margin} break
      set tns_before [eco_tns]
      set hold_floor [expr {min([eco_worst_hold], $hold_margin)}]
      set best $cell
      set best_slack $before
      if {$port_buffer} { $db_inst setDoNotTouch 0 }
      foreach candidate [eco_stronger $cell] {
        incr tried
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set after [eco_end_slack $stop_name]
        if {$after > $best_slack + 0.5 && [eco_tns] >= $tns_before - 0.5 && [eco_worst_hold] >= $hold_floor - 0.05} {
          set best $candidate
          set best_slack $after
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {$port_buffer} { $db_inst setDoNotTouch 1 }
      if {$best ne $cell} {
        incr changed
        set gained 1
        puts "ECO: [get_full_name $inst] $cell -> $best, [format %.1f $before] to [format %.1f $best_slack] ps at $stop_name"
      }
    }
  }
  puts "ECO: round $round, [expr {[llength $ends] / 2}] ends within their margins, $changed cells changed so far, $tried tries"
  if {!$gained} break
}

set result [follow_edits -detailed -extract_args "-exact -ext_model_file $rules"]
puts "ECO: follow_edits $result"

# The edits take the fillers out of the rows, and without them the n-wells
# between cells reach no tap; the rows are filled again.
filler_placement $::env(FILL_CELLS)
check_placement
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "ECO: $fillers fillers in the rows"
if {$fillers == 0} { error "ECO: no fillers in the rows after the edits" }
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route.odb
