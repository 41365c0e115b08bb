set corner $::env(VIEW_CORNER)
set view $::env(VIEW_NAME)
set views_dir $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The SRAM has a typical view only, which every corner reads.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The timer reads the extracted wires from a written SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $views_dir
write_spef $views_dir/zpad_slice_$view.spef
read_spef $views_dir/zpad_slice_$view.spef

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name zpad_slice_$view -cell_name zpad_slice $views_dir/zpad_slice_$view.lib

# MEAN REGISTER LATENCY
# The model gives the clock pin the earliest register's latency as its
# min_clock_tree_path and the latest one's as its max, and no mean. The top's
# tree brings its own registers to the slices' mean (flow/top/clock_align.tcl),
# which this file gives at each slew of the clock pin, midway between early
# and late as the port budgets count it.
set slews {0 5 10 20 40 80 160 320}
set latency [open $views_dir/zpad_slice_$view.latency w]
puts $latency "# slew_ps mean_register_latency_ps of zpad_slice at $corner, from [file tail $::env(ODB_FILE)]"
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  set mean [mean_clock_arrival clk]
  if {$mean <= 0} { error "mean register latency: no registers behind clk" }
  puts $latency [format "%g %.2f" $slew $mean]
}
close $latency
set_input_transition 0 [get_ports clk]

# ABSTRACT
# The slice owns M1 to M6, so every layer in use is closed over the whole
# outline. The M6 supply straps stay as the pins that the top's M7 joins.
if { $::env(WRITE_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views_dir/zpad_slice.lef

  # The abstract is written without a SYMMETRY statement, which the top's
  # mirrored and turned slices need, so it is added after the size.
  set lef [open $views_dir/zpad_slice.lef r]
  set text [read $lef]
  close $lef
  regsub -line {^(\s*SIZE [^;]*;)$} $text "\\1\n  SYMMETRY X Y ;" text
  set lef [open $views_dir/zpad_slice.lef w]
  puts -nonewline $lef $text
  close $lef
}
