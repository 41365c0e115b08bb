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
# A gate that also drives cells outside the group stays out of it: one
# inverter that fed both the status logic at the mouth and a register's own
# load select in the hub pulled that register's feedback 210 um to the mouth
# and back.
proc drives_only {inst inside} {
  foreach pin [$inst getITerms] {
    if { [$pin isSpecial] || ![$pin isOutputSignal] || [$pin getNet] == "NULL" } {
      continue
    }
    foreach other [[$pin getNet] getITerms] {
      if { $other != $pin && ![dict exists $inside [$other getInst]] } {
        return 0
      }
    }
  }
  return 1
}

# A gate whose only input comes from a register of the group goes with it,
# whatever it drives: the inverter that gives a scan flop's true output feeds
# that flop's own load select as well as the logic beyond.
proc follows_register {inst inside} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if { ![$pin isSpecial] && [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      lappend inputs [$pin getNet]
    }
  }
  if { [llength $inputs] != 1 } {
    return 0
  }
  foreach other [[lindex $inputs 0] getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
      return [expr {[is_register $driver] && [dict exists $inside $driver]}]
    }
  }
  return 0
}

proc fanin_gates {cells taken} {
  set seen [dict create]
  foreach inst $taken {
    dict set seen $inst 1
  }
  set inside [dict create]
  foreach inst $cells {
    dict set inside $inst 1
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
            || [dict exists $seen $driver] \
            || !([drives_only $driver $inside] || [follows_register $driver $inside]) } {
            continue
          }
          dict set seen $driver 1
          dict set inside $driver 1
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
# A region of several boxes is given as a list of boxes.
proc make_fence {block name box members} {
  set region [odb::dbRegion_create $block $name]
  set boxes [expr {[llength [lindex $box 0]] == 4 ? $box : [list $box]}]
  foreach part $boxes {
    lassign $part llx lly urx ury
    odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
      [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  }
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

# NAMED REGISTERS
# Two register groups are found by name, since no port leads to them.
proc registers_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  return $found
}

# The single-fanout gate that drives each given register's D pin, if any: the
# load enable's select.
proc data_gates {registers} {
  set found {}
  foreach inst $registers {
    set pin [$inst findITerm D]
    if { $pin == "NULL" || [$pin getNet] == "NULL" } {
      continue
    }
    set net [$pin getNet]
    if { [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if { [$other isOutputSignal] && [is_movable_cell $driver] && ![is_register $driver] } {
        lappend found $driver
      }
    }
  }
  return $found
}

# The south slices' fill pins lie on their far side from the band, and the
# placer, by wire length, puts their fill registers at those pins, about 255 um
# from the band register. The band's wire into a fill register has the cycle
# less the register's setup, while the wire from the register to the slice has
# about 87 ps more (the slice's view has a negative setup at fill_data), so
# these registers sit near the south slices' inner corners instead, about 170 um
# from the band and 80 um from the pins.
set south_fill(1) [registers_named {u_fill_broadcast.g_fill\[1\].value*}]
set south_fill(3) [registers_named {u_fill_broadcast.g_fill\[3\].value*}]

# The four fill registers' clock gates take their enables from the band
# register's id and valid, and sit with it in the band: away from it, one
# gate's enable ran 250 um through slew buffers, while the gated clock is
# buffered by the tree.
set fill_gates [registers_named {u_fill_broadcast.g_fill\[?\].u_gate*}]
if { [llength $fill_gates] != 4 } {
  utl::error FLW 744 "Found [llength $fill_gates] fill clock gates, expected 4."
}

# The command parser's shadow register takes its load enable from the checks
# of the beat in the input register at the channel mouth, and it feeds the
# active register and one copy for each slice, which pull it across the spine.
# It stays at the spine's west edge, where the channel from the mouth enters.
set shadow_cells [registers_named {u_cmd_parser.shadow*}]
lappend shadow_cells {*}[data_gates $shadow_cells]

set named_cells [lsort -unique [concat $south_fill(1) $south_fill(3) $shadow_cells]]
foreach group {1 3} {
  if { [llength $south_fill($group)] < 320 } {
    utl::error FLW 742 "Only [llength $south_fill($group)] cells of fill register $group were found."
  }
}
if { [llength $shadow_cells] < 427 } {
  utl::error FLW 743 "Only [llength $shadow_cells] cells of the shadow register were found."
}
foreach name {band_cells mouth_cells channel_cells} {
  set $name [lmap inst [set $name] {
    expr {[lsearch -sorted -exact $named_cells $inst] >= 0 ? [continue] : $inst}
  }]
}
set band_cells [lsort -unique [concat $band_cells $fill_gates]]
set mouth_cells [lmap inst $mouth_cells { expr {[lsearch -exact $fill_gates $inst] >= 0 ? [continue] : $inst} }]
set channel_cells [lmap inst $channel_cells { expr {[lsearch -exact $fill_gates $inst] >= 0 ? [continue] : $inst} }]

# HUB
set hub_cells {}
set taken [lsort -unique [concat $band_cells $mouth_cells $channel_cells $named_cells]]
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
# The named groups take small boxes at the spine's edges (their first 3.2 um
# have no rows), at 50 to 60% density, and the hub takes the rest of the spine around them.
set row_height [dict get $geometry row_height]
set site_width [dict get $geometry site_width]
set east_x [dict get $geometry east_x]
set fill_top [snap_down [expr {$slice_height - 20.0}] $row_height]
set fill_bottom [snap_down [expr {$fill_top - 18.0}] $row_height]
set fill_west [expr {$slice_width + [snap_up 16.0 $site_width]}]
set fill_east [expr {$east_x - [snap_up 16.0 $site_width]}]
set shadow_bottom [snap_down [expr {$slice_height - 16.0}] $row_height]
set shadow_top [snap_up [expr {$slice_height + 8.0}] $row_height]
set shadow_east [expr {$slice_width + [snap_up 20.0 $site_width]}]
make_fence $block hub [list \
  [list $slice_width 0.0 $east_x $fill_bottom] \
  [list $fill_west $fill_bottom $fill_east $fill_top] \
  [list $slice_width $fill_top $east_x $shadow_bottom] \
  [list $shadow_east $shadow_bottom $east_x $shadow_top] \
  [list $slice_width $shadow_top $east_x $band_y]] $hub_cells
make_fence $block south_fill_west [list $slice_width $fill_bottom $fill_west $fill_top] $south_fill(1)
make_fence $block south_fill_east [list $fill_east $fill_bottom $east_x $fill_top] $south_fill(3)
make_fence $block parser_shadow [list $slice_width $shadow_bottom $shadow_east $shadow_top] $shadow_cells
