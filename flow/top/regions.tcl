source [file dirname [info script]]/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]

# CELL QUERIES
# Cells are found from the ports, so the regions follow the netlist's
# connections rather than its names.
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_movable_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] \
    && [$master getType] != "CORE_WELLTAP" && ![$inst isFixed]}]
}

# The gates between a port and its first registers, and those registers. A
# ready input that feeds a queue pulls the whole queue to its port.
proc port_registers {bterm} {
  set found {}
  set frontier [list [$bterm getNet]]
  set upstream [expr {[$bterm getIoType] == "OUTPUT"}]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net [lsort -unique $frontier] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![is_movable_cell $inst] || $upstream != [$iterm isOutputSignal] } {
          continue
        }
        if { [lsearch -exact $found $inst] >= 0 } {
          continue
        }
        lappend found $inst
        if { [is_register $inst] } {
          continue
        }
        foreach pin [$inst getITerms] {
          if { [$pin isSpecial] || [$pin getNet] == "NULL" } {
            continue
          }
          if { $upstream ? [$pin isInputSignal] : [$pin isOutputSignal] } {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers that follow a port register one to one, through at most one gate.
proc pipeline_registers {start upstream} {
  set stages {}
  set current $start
  for {set stage 0} {$stage < 8} {incr stage} {
    set pins [$current getITerms]
    set neighbours {}
    foreach pin $pins {
      if { [$pin isSpecial] || [$pin getNet] == "NULL" } {
        continue
      }
      set name [[$pin getMTerm] getName]
      if { ($upstream && $name != "D") || (!$upstream && $name != "QN" && $name != "Q") } {
        continue
      }
      foreach other [[$pin getNet] getITerms] {
        if { $other != $pin && [$other isOutputSignal] == $upstream } {
          lappend neighbours [$other getInst]
        }
      }
    }
    if { [llength $neighbours] != 1 } {
      break
    }
    set next [lindex $neighbours 0]
    if { ![is_register $next] && [is_movable_cell $next] && [llength [$next getITerms]] <= 4 } {
      set gate $next
      set next {}
      foreach pin [$gate getITerms] {
        if { ![$pin isSpecial] && [$pin getNet] != "NULL" && [$pin isOutputSignal] != $upstream } {
          foreach other [[$pin getNet] getITerms] {
            if { [$other getInst] != $gate && [$other isOutputSignal] == $upstream } {
              lappend next [$other getInst]
            }
          }
        }
      }
      if { [llength $next] != 1 } {
        break
      }
      lappend stages $gate
      set next [lindex $next 0]
    }
    if { ![is_register $next] || [lsearch -exact $stages $next] >= 0 } {
      break
    }
    lappend stages $next
    set current $next
  }
  return $stages
}

# Whether a register drives one of the given registers through at most two gates.
proc feeds_registers {inst registers} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach pin [$cell getITerms] {
        if { [$pin isSpecial] || ![$pin isOutputSignal] || [$pin getNet] == "NULL" } {
          continue
        }
        foreach other [[$pin getNet] getITerms] {
          set load [$other getInst]
          if { ![$other isInputSignal] || ![is_movable_cell $load] } {
            continue
          }
          if { [is_register $load] } {
            if { [lsearch -sorted -exact $registers $load] >= 0 } {
              return 1
            }
          } else {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# The gates that drive the given gates, back to registers, that are not taken yet.
proc fanin_gates {cells taken} {
  set seen [dict create]
  foreach inst $taken {
    dict set seen $inst 1
  }
  set found {}
  set frontier [lmap inst $cells { expr {[is_register $inst] ? [continue] : $inst} }]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach pin [$inst getITerms] {
        if { [$pin isSpecial] || ![$pin isInputSignal] || [$pin getNet] == "NULL" } {
          continue
        }
        foreach other [[$pin getNet] getITerms] {
          set driver [$other getInst]
          if { ![$other isOutputSignal] || ![is_movable_cell $driver] || [is_register $driver] \
            || [dict exists $seen $driver] } {
            continue
          }
          dict set seen $driver 1
          lappend found $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The placer closes a region to every cell outside its group, so every logic
# cell joins one, and the regions are released after global placement for the
# repair and clock buffers.
proc make_fence {block name box members} {
  set region [odb::dbRegion_create $block $name]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  utl::info FLW 741 "Region $name holds [llength [lsort -unique $members]] cells."
}

# STREAM PORTS
# The stream ports' own logic stays at the channel mouth, where the ready
# inputs arrive late, and the pipeline behind it takes the rest of the channel.
set stream_cells {}
set channel_cells {}
foreach bterm [$block getBTerms] {
  if { [string match s_axis_cmd_* [$bterm getName]] || [string match m_axis_sts_* [$bterm getName]] } {
    set upstream [expr {[$bterm getIoType] == "OUTPUT"}]
    foreach inst [port_registers $bterm] {
      lappend stream_cells $inst
      if { [is_register $inst] } {
        lappend channel_cells {*}[pipeline_registers $inst $upstream]
      }
    }
  }
}
set stream_cells [lsort -unique $stream_cells]

# BAND
set band_cells {}
foreach bterm [$block getBTerms] {
  if { [string match m_axi_* [$bterm getName]] } {
    lappend band_cells {*}[port_registers $bterm]
  }
}

# Each reset synchronizer gates the valid and ready outputs of its own ports.
# The stream copy stays at the mouth, and the others join the band, where the
# frame port's outputs leave them the least time.
foreach inst [port_registers [$block findBTerm rst_n]] {
  if { [is_register $inst] && [lsearch -sorted -exact $stream_cells $inst] < 0 \
    && ![feeds_registers $inst $stream_cells] } {
    lappend band_cells $inst
  }
}
set band_cells [lsort -unique $band_cells]

# CHANNEL MOUTH
# The gates that feed the stream logic from registers join it, so that a path
# between two registers at the mouth does not run through the hub.
set mouth_cells [lmap inst $stream_cells {
  expr {[lsearch -sorted -exact $band_cells $inst] >= 0 ? [continue] : $inst}
}]
lappend mouth_cells {*}[fanin_gates $mouth_cells [concat $band_cells $mouth_cells]]
set mouth_cells [lsort -unique $mouth_cells]
set taken [lsort -unique [concat $band_cells $mouth_cells]]
set channel_cells [lmap inst [lsort -unique $channel_cells] {
  expr {[lsearch -sorted -exact $taken $inst] >= 0 ? [continue] : $inst}
}]

# HUB
set hub_cells {}
set taken [lsort -unique [concat $band_cells $mouth_cells $channel_cells]]
foreach inst [$block getInsts] {
  if { [is_movable_cell $inst] && [lsearch -sorted -exact $taken $inst] < 0 } {
    lappend hub_cells $inst
  }
}

set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set band_y [dict get $geometry band_y]
set slice_width [dict get $geometry slice_width]
set slice_height [dict get $geometry slice_height]
# The band's registers sit by their pins, which lie within 50 um of the spine.
set band_rows_y [snap_up $band_y [dict get $geometry row_height]]
set band_left [expr {max(0.0, $slice_width - $::env(BAND_REACH_UM))}]
set band_right [expr {min($die_width, [dict get $geometry east_x] + $::env(BAND_REACH_UM))}]
make_fence $block band [list $band_left $band_rows_y $band_right $die_height] $band_cells
set north_y [dict get $geometry north_y]
set mouth_x [snap_up $::env(CHANNEL_MOUTH_UM) [dict get $geometry site_width]]
make_fence $block channel_mouth [list 0.0 $slice_height $mouth_x $north_y] $mouth_cells
make_fence $block west_channel [list $mouth_x $slice_height $slice_width $north_y] $channel_cells
make_fence $block hub [list $slice_width 0.0 [dict get $geometry east_x] $band_y] $hub_cells
