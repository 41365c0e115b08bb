source $::env(FLOW_ROOT)/flow/common/cut_resistance.tcl

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own and clocks them well
# before the registers. The SRAMs' clock pins leave the clock net here, and
# cts_post.tcl hangs each on the nearest leaf net of the register tree.
set block [ord::get_db_block]
set ::zpad_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_MASTER) [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::zpad_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::zpad_sram_clocks] macro clock pins taken off the clock net"
