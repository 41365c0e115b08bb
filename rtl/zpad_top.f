rtl/zpad_address_pipe.sv
rtl/zpad_cmd_parser.sv
rtl/zpad_dispatcher.sv
rtl/zpad_fill_broadcast.sv
rtl/zpad_port_channel.sv
rtl/zpad_read_arbiter.sv
rtl/zpad_reset_sync.sv
rtl/zpad_run_walker.sv
rtl/zpad_skid_buffer.sv
rtl/zpad_status.sv
rtl/zpad_top.sv
rtl/zpad_write_combiner.sv
