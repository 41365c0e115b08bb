tb/zpad_tb_log.sv
tb/zpad_tb_frame.sv
tb/zpad_tb_reference.sv
tb/zpad_tb_memory.sv
tb/zpad_tb_writes.sv
tb/zpad_tb_command.sv
tb/zpad_tb_status.sv
tb/zpad_tb_protocol.sv
tb/zpad_tb.sv
