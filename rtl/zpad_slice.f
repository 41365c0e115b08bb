rtl/zpad_align.sv
rtl/zpad_cache_tags.sv
rtl/zpad_clock_gate.sv
rtl/zpad_coefficient_table.sv
rtl/zpad_fill_path.sv
rtl/zpad_filter.sv
rtl/zpad_footprint.sv
rtl/zpad_lane.sv
rtl/zpad_lane_banks.sv
rtl/zpad_lane_row_buffer.sv
rtl/zpad_lane_sequencer.sv
rtl/zpad_lane_t_stage.sv
rtl/zpad_projection.sv
rtl/zpad_reciprocal.sv
rtl/zpad_row_output.sv
rtl/zpad_slice.sv
rtl/zpad_slice_skid_buffer.sv
rtl/zpad_sram_256x128.sv
rtl/zpad_tap_fold.sv
rtl/zpad_tile_queue.sv
rtl/zpad_tile_walker.sv
