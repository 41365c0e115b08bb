# HOLD AT THE INPUTS FOR THE REPAIR AFTER THE TREE
# Read on top of the flow's constraints by the repair after the clock tree
# only. That repair reads hold from estimated wires, and at the inputs it
# over-mended: on one routed top, 220 of the 225 input ends that missed setup
# at SS kept over 10 ps of hold slack at FF (15 ps on average), and each
# hold buffer that gives 10 ps at FF takes about 22 ps at SS. The inputs'
# minimum delays are taken 10 ps later here, and the repair on the routed,
# extracted design, which reads the flow's constraints alone, adds the last
# hold buffers where they are needed.
set_input_delay {*}$outside -min 10.0 [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$outside -min 10.0 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$outside -min 10.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast}]
set_input_delay {*}$outside -min 10.0 [get_ports m_axis_sts_tready]
