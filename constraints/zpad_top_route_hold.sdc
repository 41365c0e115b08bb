# HOLD AT THE COMMAND PORT FOR THE ROUTED REPAIR
# Read on top of the flow's constraints by the repair on the routed, extracted
# design only. The command port's inputs are taken 10 ps earlier there, so that
# their last hold buffers go in with that much in hand: on one routed top (run Y
# of Closure 03) sign-off found s_axis_cmd_tdata into beat_data 4.5 ps short of
# hold at FF where the routed repair had seen 3.4 ps to spare, and these inputs
# keep over 170 ps of setup at SS. The frame port's inputs have no such room and
# keep the flow's constraints.
set_input_delay {*}$outside -min -10.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast}]
