set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(1.35 * $dbu)}]

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < 2 * $chains} {
  utl::error FLW 920 "only $count scan flops for $chains chains"
}

# Order of one column: bands of five rows, walked in turn east and west.
proc column_order {column upward} {
  upvar 1 band band
  set keyed [lmap flop $column {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc net_of {iterm block} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# CHAINS
# Each chain takes one strip of the core from west to east, runs north in the
# strip's west half and back south in its east half, so both of its ends lie
# at the south edge near the port corner. A chain never ends on the first
# stage of a synchronizer, which would make its last shift depend on the
# synchronizer's settling.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [column_order [lrange $strip 0 [expr {$half - 1}]] 1] \
                    [column_order [lrange $strip $half end] 0]]
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] $block]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  utl::info FLW 921 "scan chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
