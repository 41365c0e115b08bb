# TOP REGISTERS AT THE SLICES' MEAN CLOCK ARRIVAL
# The tree builder reaches each slice's clock pin from the slice model's
# min_clock_tree_path, the latency of the slice's earliest register. Timed
# flat, the slices' registers, four fifths of the die's, then came about 23 ps
# after the top's at SS and at FF (run 04: 391.5 against 368.1 ps at SS, 252
# against 229 at FF), so that the die's mean arrival, from which the top's
# port budgets count, lay that far behind the top's port registers. This step
# delays the branches of the tree that reach only the top's registers, by
# buffers inserted at the head of each, until the top's mean arrival is
# nearest the slices' at the slow and the fast corner together. The slices'
# pins cannot come earlier: moving their buffers one level up the tree
# (run AD) loaded the level above, and the top's registers came later too.
#
# Each slice's register mean is its clock pin's arrival, midway between early
# and late, plus the mean register latency that the slice's view session
# wrote for the pin's slew (SLICE_LATENCY_DIR/zpad_slice_CORNER.latency).

set ::block [ord::get_db_block]
set ::align_block_master $::env(CLOCK_ALIGN_BLOCK)
set ::align_buffers $::env(CLOCK_ALIGN_BUFFERS)
set ::align_most $::env(CLOCK_ALIGN_MOST)
set ::align_tolerance $::env(CLOCK_ALIGN_TOLERANCE_PS)

proc ::align_corners {} { lmap scene [sta::scenes] { $scene name } }

# Arrival of the rising edge at a pin, midway between early and late, in ps.
proc ::align_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 960 "clock align: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc ::align_latency_table {corner} {
  set path [file join $::env(SLICE_LATENCY_DIR) "zpad_slice_$corner.latency"]
  if {![file exists $path]} { utl::error FLW 961 "clock align: $path is missing" }
  set table {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[scan $line "%f %f" slew mean] != 2} { utl::error FLW 962 "clock align: unread line '$line' in $path" }
    lappend table [list $slew $mean]
  }
  close $file
  if {[llength $table] < 2} { utl::error FLW 963 "clock align: $path holds under two rows" }
  return $table
}

# Linear in the slew between the table's rows; outside them, the nearest row.
proc ::align_interpolate {table slew} {
  lassign [lindex $table 0] s0 m0
  if {$slew <= $s0} { return $m0 }
  foreach row [lrange $table 1 end] {
    lassign $row s1 m1
    if {$slew <= $s1} { return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}] }
    set s0 $s1
    set m0 $m1
  }
  return $m0
}

# Slew of the rising clock edge at a pin, in ps.
proc ::align_slew {pin corner} {
  with_output_to_variable text { report_checks -scene $corner -from $pin -path_delay max -format full_clock_expanded -fields slew -digits 4 }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[0-9.]+ \^ (\S+) \(} $line -> slew name] && $name eq [get_full_name $pin]} { return $slew }
  }
  utl::error FLW 968 "clock align: no clock slew at [get_full_name $pin] at $corner"
}

# The slices' register mean at each corner, averaged over the slices.
proc ::align_slice_means {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::align_block_master} continue
    lappend pins [get_pins [$inst getName]/clk]
  }
  if {![llength $pins]} { utl::error FLW 964 "clock align: no instance of $::align_block_master" }
  set means {}
  foreach corner [::align_corners] {
    set table [::align_latency_table $corner]
    set sum 0.0
    foreach pin $pins {
      set slew [::align_slew $pin $corner]
      set sum [expr {$sum + [::align_arrival $pin $corner] + [::align_interpolate $table $slew]}]
    }
    dict set means $corner [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc ::align_top_means {} {
  set means {}
  foreach corner [::align_corners] { dict set means $corner [mean_clock_arrival clk $corner] }
  return $means
}

# Clock repeaters: one output and a name of the tree's.
proc ::align_is_tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {^BUF} $name] && [regexp {^(clkbuf|clock_align)} [$inst getName]]}
}

# Does the net's fanout cone, through the tree's buffers, reach a slice?
proc ::align_reaches_block {net} {
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::align_block_master} { return 1 }
      if {[::align_is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  return 0
}

# The heads of the branches that reach registers and no slice: tree buffers
# fed from a net whose cone also reaches a slice.
proc ::align_heads {root} {
  set heads {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![::align_is_tree_buffer $inst]} continue
      set out [lindex [lmap o [$inst getITerms] { if {[$o isOutputSignal]} { set o } else { continue } }] 0]
      if {$out eq "" || [$out getNet] eq "NULL"} continue
      if {[::align_reaches_block [$out getNet]]} {
        lappend todo [$out getNet]
      } else {
        lappend heads $inst
      }
    }
  }
  return $heads
}

# A buffer after the head: it takes the head's loads and is fed by the head.
proc ::align_insert {head master index} {
  set out [lindex [lmap o [$head getITerms] { if {[$o isOutputSignal]} { set o } else { continue } }] 0]
  set old [$out getNet]
  set buffer [odb::dbInst_create $::block $master "clock_align_${index}"]
  set net [odb::dbNet_create $::block "clock_align_net_${index}"]
  $net setSigType CLOCK
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
  foreach pin [$buffer getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { $pin connect $old } else { $pin connect $net }
  }
  set box [$head getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The worse of the corners' gaps, in ps; positive when the slices come later.
proc ::align_gap {slices top} {
  set worst 0.0
  foreach corner [dict keys $slices] {
    set gap [expr {[dict get $slices $corner] - [dict get $top $corner]}]
    if {abs($gap) > abs($worst)} { set worst $gap }
  }
  return $worst
}

proc ::align_report {label slices top} {
  foreach corner [dict keys $slices] {
    puts [format "clock_align: %s %s: slices' registers %.1f ps, top's %.1f ps, gap %+.1f ps" $label $corner \
      [dict get $slices $corner] [dict get $top $corner] [expr {[dict get $slices $corner] - [dict get $top $corner]}]]
  }
}

source $::env(FLOW_ROOT)/flow/common/sdc_again.tcl
estimate_parasitics -placement
set slices [::align_slice_means]
set top [::align_top_means]
::align_report before $slices $top
set gap [::align_gap $slices $top]
set root [$::block findNet clk]
if {$root eq "NULL"} { utl::error FLW 965 "clock align: no net clk" }
set heads [::align_heads $root]
puts "clock_align: [llength $heads] branch heads reach registers only: [lmap h $heads { $h getName }]"
if {![llength $heads]} { utl::error FLW 966 "clock align: no branch of the tree reaches the top's registers alone" }

set index 0
set inserted 0
while {$gap > $::align_tolerance && $inserted < $::align_most} {
  # One more buffer after each head; each size is timed, and the one that
  # leaves the smallest gap at the worse corner stays.
  set added {}
  foreach head $heads {
    lappend added [::align_insert $head [[ord::get_db] findMaster [lindex $::align_buffers 0]] $index]
    incr index
  }
  set best ""
  set best_gap $gap
  foreach name $::align_buffers {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 967 "clock align: no cell $name" }
    foreach buffer $added { $buffer swapMaster $master }
    estimate_parasitics -placement
    set trial [::align_gap $slices [::align_top_means]]
    puts [format "clock_align: buffer %d with %s: gap %+.1f ps" [expr {$inserted + 1}] $name $trial]
    if {abs($trial) < abs($best_gap)} {
      set best $name
      set best_gap $trial
    }
  }
  if {$best eq ""} {
    # No size narrows the gap: the buffers go again.
    foreach buffer $added {
      set in [lindex [lmap p [$buffer getITerms] { if {[$p isInputSignal]} { set p } else { continue } }] 0]
      set out [lindex [lmap p [$buffer getITerms] { if {[$p isOutputSignal]} { set p } else { continue } }] 0]
      set feed [$in getNet]
      set net [$out getNet]
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm connect $feed } }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    break
  }
  foreach buffer $added { $buffer swapMaster [[ord::get_db] findMaster $best] }
  set gap $best_gap
  incr inserted
}
estimate_parasitics -placement
set slices [::align_slice_means]
set top [::align_top_means]
::align_report after $slices $top
puts "clock_align: $inserted buffer(s) after each of [llength $heads] heads"
