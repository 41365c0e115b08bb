source constraints/zpad_top_func.sdc

# TEST CONTROLS
# The layout flow releases scan_en and times it at the core clock, so that it
# gets a buffer tree to the top's flops and the four slices, and the shift
# paths get hold repair. test_mode stays held at 0, since it only keeps the
# resets released in test. Sign-off holds both again in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
