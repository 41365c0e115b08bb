set corner $::env(VIEW_CORNER)
set view $::env(VIEW_NAME)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEW_WORK_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# RVT is read for the hold buffers that the top's repair may take from it.
# The SRAM has a typical view only, which every corner reads. The slices come
# as their own timing view of the same corner.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(SLICE_LIB)

# DESIGN
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The timer reads the extracted wires from a written SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $work_dir
write_spef $work_dir/zpad_top_$view.spef
read_spef $work_dir/zpad_top_$view.spef

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
file mkdir $views_dir
write_timing_model -library_name zpad_top_$view -cell_name zpad_top $views_dir/zpad_top_$view.lib

# ABSTRACT
# The top owns M1 to M9, so every layer is closed over the whole outline. The
# supply shapes stay as pins, and the chip reaches them on the M9 straps.
if { $::env(WRITE_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views_dir/zpad_top.lef
}
