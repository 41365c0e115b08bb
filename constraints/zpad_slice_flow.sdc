source constraints/zpad_slice_func.sdc

# TEST CONTROLS
# The layout flow releases scan_en and times it at the core clock, so that it
# gets a buffer tree and the shift paths get hold repair. test_mode stays held
# at 0: it only keeps the resets released in test, and a timed test_mode would
# put a false 404 ps input on every reset path. Sign-off holds both again by
# case analysis in each mode. scan_en switches only in shift mode, at 5 ns,
# so here it gets the whole core cycle rather than a port budget.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
