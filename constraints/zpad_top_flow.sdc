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

# FLAT MARGIN AT THE OUTPUTS
# Flat timing measures the port budgets from a register inside a slice, whose
# clock path shares only the tree's first two buffers with the top's port
# registers, so the derates leave the outputs up to 26 ps less than the top
# alone gives them (flat timing 03: m_axi_wdata[253] at -25.8 ps flat, met
# alone; scan_out[32] at -20.0 ps). The layout keeps 30 ps of it in hand at
# every output; the inputs read alike flat and alone.
set_output_delay {*}$outside -max 468.0 [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_output_delay {*}$outside -max 468.0 [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid}]
set_output_delay {*}$outside -max 468.0 [get_ports {m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_output_delay {*}$outside -max 330.0 [get_ports s_axis_cmd_tready]
set_output_delay {*}$outside -max 330.0 [get_ports {m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]
set_output_delay {*}$outside -max 50.0 [get_ports scan_out*]
