# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin that cts_pre.tcl took off its clock net is driven from
# the tree level of the leaf net whose driver lies nearest to the pin. A leaf net
# drives registers; it is reached from the clock net through buffers and an
# even number of inverters only, so that the pin keeps the clock's polarity and
# no clock gate lies between.
set block [ord::get_db_block]

proc ::zpad_is_repeater {master} {
  set name [$master getName]
  expr {[regexp {^(BUF|INV|HB|CKINV)} $name] && [llength [lsearch -all -inline [lmap m [$master getMTerms] {$m getIoType}] OUTPUT]] == 1}
}

proc ::zpad_leaf_nets {root} {
  set leaves {}
  set todo [list [list $root 0]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[::zpad_is_repeater $master]} {
        set flip [regexp {^(INV|CKINV)} [$master getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register && !$inverted} { lappend leaves $net }
  }
  return $leaves
}

proc ::zpad_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

set hung 0
set dbu [$block getDbUnitsPerMicron]
foreach item $::zpad_sram_clocks {
  lassign $item inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { utl::error FLW 930 "clock net $net_name of $inst_name is gone" }
  set leaves [::zpad_leaf_nets $root]
  if {![llength $leaves]} { utl::error FLW 931 "no leaf net of $net_name drives registers" }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [::zpad_driver_xy $leaf] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # The pin's 25 fF would slow a leaf that already drives registers, so the
  # SRAM gets a twin of that leaf's buffer, fed from the same net and placed
  # at its pin.
  set driver ""
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq ""} {
    $iterm connect $best
  } else {
    set feed ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set feed [$candidate getNet] }
    }
    set name "sram_clock_buffer_$hung"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block "sram_clock_net_$hung"]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { $pin connect $feed } else { $pin connect $net }
    }
    $iterm connect $net
    $buffer setLocation [expr {$px - 2 * $dbu}] $py
    $buffer setPlacementStatus PLACED
  }
  incr hung
  puts [format "sram_clock: %s/clk beside %s, %.1f um from its driver" $inst_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
if {$hung != [llength $::zpad_sram_clocks]} { utl::error FLW 932 "only $hung macro clock pins were hung" }
if {$hung} {
  global_connect
  detailed_placement
}
