{
  "top": "zpad_slice",
  "files": [
    "rtl/zpad_align.sv",
    "rtl/zpad_cache_tags.sv",
    "rtl/zpad_clock_gate.sv",
    "rtl/zpad_coefficient_table.sv",
    "rtl/zpad_fill_path.sv",
    "rtl/zpad_filter.sv",
    "rtl/zpad_footprint.sv",
    "rtl/zpad_lane.sv",
    "rtl/zpad_lane_banks.sv",
    "rtl/zpad_lane_row_buffer.sv",
    "rtl/zpad_lane_sequencer.sv",
    "rtl/zpad_lane_t_stage.sv",
    "rtl/zpad_projection.sv",
    "rtl/zpad_reciprocal.sv",
    "rtl/zpad_row_output.sv",
    "rtl/zpad_slice.sv",
    "rtl/zpad_slice_skid_buffer.sv",
    "rtl/zpad_sram_256x128.sv",
    "rtl/zpad_tap_fold.sv",
    "rtl/zpad_tile_queue.sv",
    "rtl/zpad_tile_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zpad_tb",
    "files": [
      "rtl/zpad_address_pipe.sv",
      "rtl/zpad_cmd_parser.sv",
      "rtl/zpad_dispatcher.sv",
      "rtl/zpad_fill_broadcast.sv",
      "rtl/zpad_port_channel.sv",
      "rtl/zpad_read_arbiter.sv",
      "rtl/zpad_reset_sync.sv",
      "rtl/zpad_run_walker.sv",
      "rtl/zpad_skid_buffer.sv",
      "rtl/zpad_status.sv",
      "rtl/zpad_top.sv",
      "rtl/zpad_write_combiner.sv",
      "tb/zpad_tb_log.sv",
      "tb/zpad_tb_frame.sv",
      "tb/zpad_tb_reference.sv",
      "tb/zpad_tb_memory.sv",
      "tb/zpad_tb_writes.sv",
      "tb/zpad_tb_command.sv",
      "tb/zpad_tb_status.sv",
      "tb/zpad_tb_protocol.sv",
      "tb/zpad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset",
      "+test=random_start",
      "+test=axi_errors",
      "+test=backpressure",
      "+test=commands",
      "+test=corners",
      "+test=stale",
      "+test=tables",
      "+test=aw_after_w",
      "+test=pad_pair"
    ]
  },
  "spec": "doc/slice.rst",
  "model": "model/zpad_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/zpad_slice_func.sdc",
      "constraints/zpad_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pad_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
