set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set row_pitch 10.0

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 731 "The top has no port $name."
  }
  return [$bterm getNet]
}

# TOP CHAINS
# Chains 0 to 7 are cut from one serpentine walk over the scan flops' places,
# in bands of 10 um.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $row_pitch)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
# lsort is a merge sort, so the second pass keeps the order within a row.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 732 "Only $flop_count scan flops for $chain_count chains."
}

set tie_masters {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  for {set index $first} {$index <= $last} {incr index} {
    set flop [lindex $flops $index 2]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $previous
    }
  }

  # The RTL ties the top's own scan outputs low. A port buffer behind the tie
  # takes the last flop instead, and a tie of this port alone gives way to a
  # new buffer.
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver_pin "NULL"
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_pin $iterm
    }
  }
  if { $driver_pin == "NULL" } {
    utl::error FLW 733 "scan_out\[$chain\] has no driver."
  }
  set driver [$driver_pin getInst]
  set driver_master [[$driver getMaster] getName]
  set last_flop [lindex $flops $last 2]
  if { [lsearch -exact $tie_masters $driver_master] >= 0 && [llength [$out_net getITerms]] == 1 } {
    $driver_pin disconnect
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    [$buffer findITerm Y] connect $out_net
    lassign [$last_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$last_flop getGroup]
    if { $group != "NULL" } {
      $group addInst $buffer
    }
  } elseif { [string match BUF* $driver_master] } {
    set buffer $driver
  } else {
    utl::error FLW 734 "scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not by a tie."
  }
  set buffer_input [$buffer findITerm A]
  set old_input [$buffer_input getNet]
  if { $old_input != "NULL" } {
    $buffer_input disconnect
    foreach iterm [$old_input getITerms] {
      set tie [$iterm getInst]
      if { [lsearch -exact $tie_masters [[$tie getMaster] getName]] >= 0 && [llength [$old_input getITerms]] == 1 } {
        odb::dbInst_destroy $tie
      }
    }
  }
  $buffer_input connect $previous
  puts $report [format "chain %2d  %5d flops  %s .. %s" $chain [expr {$last - $first + 1}] \
    [[lindex $flops $first 2] getName] [[lindex $flops $last 2] getName]]
}

# SLICE CHAINS
# Chain 8 + 8s + k is chain k of slice s, wired from port to port.
for {set slice 0} {$slice < 4} {incr slice} {
  set inst [$block findInst u_slice$slice]
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 + 8 * $slice + $bit}]
    foreach {port pin} [list "scan_in\[$chain\]" "scan_in\[$bit\]" "scan_out\[$chain\]" "scan_out\[$bit\]"] {
      set net [port_net $block $port]
      set iterm [$inst findITerm $pin]
      set current [$iterm getNet]
      if { $current != $net } {
        if { $current != "NULL" } {
          utl::error FLW 736 "u_slice$slice/$pin is on [$current getName], not on port $port."
        }
        $iterm connect $net
      }
    }
    puts $report [format "chain %2d  slice %d chain %d" $chain $slice $bit]
  }
}
close $report
utl::info FLW 735 "Stitched $flop_count flops into $chain_count chains and passed 32 slice chains through."
