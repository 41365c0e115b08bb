# PORT BUFFERS
# Every port that switches must meet a buffer first. The placement's
# timing repair rebuilds logic at the ports and can take the buffer away, so
# a missing one is put back here, and every input port's net and buffer are
# kept from repair.
set block [ord::get_db_block]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $::env(PORT_BUFFER_SKIP)} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  if {[$bterm getIoType] eq "INPUT"} {
    set load [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match BUF* [[$load getMaster] getName]]} {
      $load setDoNotTouch 1
      $net setDoNotTouch 1
      incr kept
      continue
    }
    # Bus brackets stay out of the new names, which the parasitics would
    # otherwise carry escaped and no longer match.
    set base [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer_$base -net_name port_net_$base]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    $net setDoNotTouch 1
    incr added
    continue
  }

  # Outputs that leave a register or a buffer are kept as they are. One that
  # leaves a gate (a valid qualified by port_enable) gets a buffer of its own.
  foreach iterm $iterms {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      $driver setDoNotTouch 1
      incr kept
    } elseif {![[$driver getMaster] isSequential] && ![string match TIE* $master]} {
      set base [string map {[ _ ] {}} [$bterm getName]]
      set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_buffer_$base -net_name port_net_$base]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
      $net setDoNotTouch 1
      incr added
    }
  }
}
puts "port_buffers: $added buffers added, $kept kept"
