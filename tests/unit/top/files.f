rtl/zpad_clock_gate.sv
rtl/zpad_reset_sync.sv
rtl/zpad_sram_256x128.sv
sim/icg_cells.sv
sim/fakeram_256x128.sv
rtl/zpad_skid_buffer.sv
rtl/zpad_port_channel.sv
rtl/zpad_address_pipe.sv
rtl/zpad_run_walker.sv
rtl/zpad_cmd_parser.sv
rtl/zpad_status.sv
rtl/zpad_dispatcher.sv
rtl/zpad_read_arbiter.sv
rtl/zpad_fill_broadcast.sv
rtl/zpad_write_combiner.sv
rtl/zpad_top.sv
tests/unit/top/top_unit_pkg.sv
tests/unit/top/zpad_slice.sv
tests/unit/top/top_unit_tb.sv
