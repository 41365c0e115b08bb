source constraints/zpad_top_func.sdc

# TEST CONTROLS
# The layout flow releases scan_en and times it at the core clock, so that it
# gets a buffer tree to the top's flops and the four slices, and the shift
# paths get hold repair. Sign-off holds both test controls again in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# test_mode is static in every mode. Held at 0 here, its inverted copy would
# count as a constant, and the repair would leave that net's slew alone (one
# INVx1 drove 380 um of it). It is released for the design rules only, and
# none of its paths is timed.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
