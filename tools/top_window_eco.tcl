# WINDOW ECO ON THE ROUTED TOP
# Applies the changes that flow/top/window_moves.tcl chose on the sized,
# routed top: swaps of threshold voltage in place, resizes, inputs taken from
# ahead of a buffer, and copies of a cell beside it that drive one pin of a
# path. The changed cells are legalised, the changed nets routed and
# extracted, and the rows filled again; the layout stays as it is elsewhere.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_WINDOW_INPUT) 5_route.sdc
source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
source $::env(FLOW_ROOT)/flow/common/cut_resistance.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

follow_edits
set block [ord::get_db_block]
proc window_db_inst {name} {
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst eq "NULL"} { error "WINDOW ECO: no instance $name" }
  return $db_inst
}
proc window_net_of {pin_name} { get_full_name [get_nets -of_objects [get_pins $pin_name]] }

set edits 0
set edit_file [open $::env(TOP_WINDOW_EDITS)]
foreach line [split [read $edit_file] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  switch -- [lindex $line 0] {
    replace_cell {
      # A swap of threshold voltage or a resize; input ports' buffers are kept
      # from repair, and only change size here.
      lassign $line - inst_name cell
      set db_inst [window_db_inst $inst_name]
      set kept [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
      if {![replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$cell] 0]]} {
        error "WINDOW ECO: $inst_name not changed to $cell"
      }
      $db_inst setDoNotTouch $kept
    }
    reconnect {
      # A cell's input taken from further ahead.
      lassign $line - pin_name source
      disconnect_pin [window_net_of $pin_name] [get_pins $pin_name]
      connect_pin $source [get_pins $pin_name]
    }
    copy {
      # A copy of a cell beside it, with one input from further ahead, that
      # drives one pin of the path alone.
      lassign $line - copy_name cell_name port source next_pin
      set original [window_db_inst $cell_name]
      make_instance $copy_name [lindex [get_lib_cells */[[$original getMaster] getName]] 0]
      make_net ${copy_name}_net
      foreach pin [get_pins -of_objects [get_cells $cell_name]] {
        set pin_port [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "output"} {
          set cell_net [get_full_name [get_nets -of_objects $pin]]
          connect_pin ${copy_name}_net [get_pins $copy_name/$pin_port]
        } elseif {$pin_port eq $port} {
          connect_pin $source [get_pins $copy_name/$pin_port]
        } elseif {[llength [get_nets -quiet -of_objects $pin]]} {
          connect_pin [get_full_name [get_nets -of_objects $pin]] [get_pins $copy_name/$pin_port]
        }
      }
      disconnect_pin $cell_net [get_pins $next_pin]
      connect_pin ${copy_name}_net [get_pins $next_pin]
      set copy [window_db_inst $copy_name]
      $copy setLocation {*}[$original getLocation]
      $copy setPlacementStatus PLACED
    }
    default { error "WINDOW ECO: unread line: $line" }
  }
  incr edits
}
close $edit_file
global_connect
puts "WINDOW ECO: $edits cells changed"

set result [follow_edits -detailed -extract_args "-exact -ext_model_file $rules"]
puts "WINDOW ECO: follow_edits $result"
if {[dict get $result violations] != 0} { error "WINDOW ECO: router markers after the edits" }

# The edits may take fillers out of the rows, which are filled again so that
# the n-wells between cells reach a tap.
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
