source constraints/zpad_slice_func.sdc

# TEST CONTROLS
# The layout flow releases both test controls and times them at the core
# clock, so that scan_en gets a buffer tree and the shift paths get hold repair.
# Sign-off holds them again by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 404.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
