# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree stood. A link between two
# leaves of the tree takes the leaves' skew as a hold miss, which the repair
# then mends with delay cells. Each chain keeps its flops and its ends, and is
# walked again leaf by leaf, so that only one link per leaf crosses to another.
set block [ord::get_db_block]

proc scan_clock_net {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  return [[$clock_pin getNet] getName]
}

# The flop whose SI the net feeds, also behind the buffers, delay cells and
# inverter pairs that the placement's repair put on a busy output.
proc scan_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

proc scan_next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_repeater $load]} {
      set found [scan_next_flop [[$load findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set moved_links 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  # TRACE
  # The new first flop takes the net that the old one's SI is on, behind any
  # port buffer.
  set first [scan_next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$first eq ""} {
    utl::error FLW 940 "scan chain $chain: no flop behind scan_in\[$chain\]"
  }
  set head [[$first findITerm SI] getNet]
  set flops [list $first]
  set flop $first
  while {1} {
    set next [scan_next_flop [[$flop findITerm QN] getNet]]
    if {$next eq ""} break
    lappend flops $next
    set flop $next
  }

  # The chain's tail is the port, or the repeater nearest it whose input net
  # feeds other loads too. The repeaters between it and the port serve the
  # chain alone, while those further up also drive functional loads and must
  # stay where they are.
  set tail_net [[$flop findITerm QN] getNet]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {$net ne $tail_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [scan_repeater [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 941 "scan chain $chain: the last flop [$flop getName] does not reach scan_out\[$chain\]"
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
      break
    }
  }
  if {$net ne $tail_net && [scan_next_flop $net] ne ""} {
    utl::error FLW 944 "scan chain $chain: scan_out\[$chain\] is reached through a net with other chain loads"
  }

  # ORDER
  # Leaves follow the mean place of their flops in the old walk, and flops
  # keep their old order within a leaf.
  set index 0
  set leaves [dict create]
  set previous_leaf ""
  foreach inst $flops {
    set leaf [scan_clock_net $inst]
    if {$index > 0 && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
    dict lappend leaves $leaf [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach member [lindex $item 1] {
      lappend order [lindex $member 1]
    }
  }
  incr crossings_after [expr {[llength $keyed] - 1}]

  # A chain never ends on the first stage of a synchronizer.
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # STITCH
  set previous $head
  foreach inst $order old $flops {
    if {$inst ne $old} {
      incr moved_links
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # A kept port buffer is released for the move and kept again.
  if {[$tail getNet] ne $previous} {
    set owner [expr {[string match *BTerm* [$tail getTypeName]] ? "" : [$tail getInst]}]
    set kept [expr {$owner ne "" && [$owner isDoNotTouch]}]
    if {$kept} {
      $owner setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $previous
    if {$kept} {
      $owner setDoNotTouch 1
    }
  }
}
# Repeaters that fed only the old links are left without loads.
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![scan_repeater $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
}
utl::info FLW 943 "scan order by leaf: $removed repeaters without loads removed"
utl::info FLW 942 "scan order by leaf: $crossings_before leaf crossings before, $crossings_after after, $moved_links flops moved in their chains"
