set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Without the cells' timing views the extraction cuts the wires otherwise than
# the views' own does, so the typical corner's are read first, and the
# slice's for the top.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] end]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

# EXTRACTION
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
