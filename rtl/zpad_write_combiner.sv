// Write combiner that gathers slice rows in a ring of 32 tile slots and writes each run in order.
module zpad_write_combiner (
  input  logic          clk,
  input  logic          rst_n,          // local synchronous reset
  input  logic          scan_en,
  input  logic          port_enable,    // synchronizer output

  input  logic [10:0]   cfg_face_size,
  input  logic [7:0]    cfg_guard,
  input  logic [119:0]  cfg_base,
  input  logic [95:0]   cfg_stride,
  input  logic [47:0]   cfg_pitch,

  // DISPATCHER
  input  logic          run_start,
  input  logic          reserve_valid,
  input  logic [2:0]    reserve_count,
  output logic [5:0]    free_slots,
  output logic          write_finished,
  output logic          write_error,

  // SLICE ROWS, SLICE s IN ITS OWN FIELD
  input  logic [3:0]    row_valid,
  output logic [3:0]    row_ready,
  input  logic [19:0]   row_slot,
  input  logic [15:0]   row_line,
  input  logic [639:0]  row_data,

  // FRAME PORT WRITE CHANNELS
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [511:0]  m_axi_wdata,
  output logic [63:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic          b_transfer,     // bvalid while bready
  input  logic [1:0]    m_axi_bresp
);

  // ROW BUFFERS
  logic [3:0]   row_head_valid;
  logic [168:0] row_head [4];
  logic [3:0]   row_pop;

  for (genvar s = 0; s < 4; s++) begin : g_row_buffer
    zpad_skid_buffer #(
      .WIDTH      (169),
      .CLOCK_GATE (1'b1),
      .COPY_WIDTH (32)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (row_valid[s]),
      .in_ready  (row_ready[s]),
      .in_data   ({row_slot[5*s +: 5], row_line[4*s +: 4], row_data[160*s +: 160]}),
      .out_valid (row_head_valid[s]),
      .out_data  (row_head[s]),
      .out_pop   (row_pop[s])
    );
  end

  // ROW GRANT
  // Each SRAM pair takes one row a cycle, from the slices in rotating order, unless
  // the write engine reads that pair in the same cycle.
  logic [1:0] claim;
  logic [7:0] claim_address [2];
  logic [1:0] row_grant;
  logic [1:0] row_winner [2];
  logic [1:0] row_priority [2];

  for (genvar q = 0; q < 2; q++) begin : g_row_grant
    logic [3:0] candidate;

    for (genvar s = 0; s < 4; s++) begin : g_candidate
      assign candidate[s] = row_head_valid[s] && (row_head[s][164] == q[0]);
    end

    always_comb begin
      row_winner[q] = row_priority[q];
      for (int i = 3; i >= 0; i--) begin
        if (candidate[2'(row_priority[q] + 2'(i))]) begin
          row_winner[q] = 2'(row_priority[q] + 2'(i));
        end
      end
    end

    assign row_grant[q] = (candidate != 4'd0) && !claim[q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_priority[q] <= '0;
      end else if (row_grant[q]) begin
        row_priority[q] <= row_winner[q] + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_row_pop
    assign row_pop[s] = (row_grant[0] && (row_winner[0] == 2'(s))) || (row_grant[1] && (row_winner[1] == 2'(s)));
  end

  // SRAM PAIRS
  // Slot s lives in pair s mod 2 at address 16 (s div 2) + line. SRAM 2q holds
  // samples 0 to 7 of a tile row and SRAM 2q+1 samples 8 to 15, as 16-bit containers.
  logic         sram_ce    [2];
  logic         sram_we    [2];
  logic [7:0]   sram_addr  [2];
  logic [255:0] sram_wdata [2];
  logic [255:0] sram_rdata [2];

  for (genvar q = 0; q < 2; q++) begin : g_pair
    logic [168:0] winner_row;
    logic [255:0] containers;
    logic [255:0] wdata_value;
    logic         wdata_clk;

    assign winner_row = row_head[row_winner[q]];

    for (genvar k = 0; k < 16; k++) begin : g_container
      assign containers[16*k +: 16] = {6'd0, winner_row[10*k +: 10]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[q] <= 1'b0;
        sram_we[q] <= 1'b0;
      end else begin
        sram_ce[q] <= claim[q] | row_grant[q];
        sram_we[q] <= ~claim[q] & row_grant[q];
      end
    end

    always_ff @(posedge clk) begin
      if (claim[q]) begin
        sram_addr[q] <= claim_address[q];
      end else if (row_grant[q]) begin
        sram_addr[q] <= {winner_row[168:165], winner_row[163:160]};
      end
    end

    zpad_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (row_grant[q]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_value <= containers;
    end

    assign sram_wdata[q] = wdata_value;
  end

  zpad_sram_256x128 u_combiner_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0][127:0]),
    .rdata (sram_rdata[0][127:0])
  );

  zpad_sram_256x128 u_combiner_sram1 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0][255:128]),
    .rdata (sram_rdata[0][255:128])
  );

  zpad_sram_256x128 u_combiner_sram2 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1][127:0]),
    .rdata (sram_rdata[1][127:0])
  );

  zpad_sram_256x128 u_combiner_sram3 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1][255:128]),
    .rdata (sram_rdata[1][255:128])
  );

  // SLOT STATE
  // Row counts follow the grants one cycle later. A slot's rows are read only after
  // its done flag, so the delay is safe.
  logic [3:0]  row_count [32];
  logic [31:0] slot_done;
  logic [31:0] slot_clear;
  logic [1:0]  written_valid;
  logic [4:0]  written_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= row_grant;
    end
  end

  always_ff @(posedge clk) begin
    written_slot[0] <= row_head[row_winner[0]][168:164];
    written_slot[1] <= row_head[row_winner[1]][168:164];
  end

  for (genvar j = 0; j < 32; j++) begin : g_slot
    logic written;

    assign written = (written_valid[0] && (written_slot[0] == 5'(j))) || (written_valid[1] && (written_slot[1] == 5'(j)));

    // A row never lands in a slot whose tile is complete and not yet written out.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(written && slot_done[j]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_count[j] <= '0;
        slot_done[j] <= 1'b0;
      end else begin
        if (written) begin
          row_count[j] <= row_count[j] + 4'd1;
        end
        if (slot_clear[j]) begin
          slot_done[j] <= 1'b0;
        end else if (written && (row_count[j] == 4'd15)) begin
          slot_done[j] <= 1'b1;
        end
      end
    end
  end

  // RING
  logic       free_valid;
  logic [2:0] free_count;
  logic [5:0] used;
  logic [5:0] used_next;

  assign used_next = used + (reserve_valid ? {3'd0, reserve_count} : 6'd0) - (free_valid ? {3'd0, free_count} : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used       <= '0;
      free_slots <= 6'd32;
    end else begin
      used       <= used_next;
      free_slots <= 6'd32 - used_next;
    end
  end

  // RUN WALKER
  logic       walk_valid;
  logic [1:0] walk_plane;
  logic [2:0] walk_face;
  logic [7:0] walk_ty;
  logic [7:0] walk_tx;
  logic [2:0] walk_count;
  logic       walk_advance;
  logic       walk_finished;

  zpad_run_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (run_start),
    .cfg_face_size (cfg_face_size),
    .cfg_guard     (cfg_guard),
    .run_valid     (walk_valid),
    .run_plane     (walk_plane),
    .run_face      (walk_face),
    .run_ty        (walk_ty),
    .run_tx        (walk_tx),
    .run_count     (walk_count),
    .advance       (walk_advance),
    .finished      (walk_finished)
  );

  // NEXT RUN
  // The next run's first line address is computed while the current run is written.
  logic        next_requested;
  logic        next_valid;
  logic        next_ready;
  logic [1:0]  next_plane;
  logic [7:0]  next_tx;
  logic [2:0]  next_count;
  logic [4:0]  next_slot;
  logic [4:0]  alloc_slot;
  logic        address_valid;
  logic [39:0] address;
  logic        run_load;

  assign walk_advance = walk_valid && !next_requested && !next_valid;

  zpad_address_pipe #(
    .TAG_WIDTH (1)
  ) u_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_base    (cfg_base),
    .cfg_stride  (cfg_stride),
    .cfg_pitch   (cfg_pitch),
    .in_valid    (walk_advance),
    .in_plane    (walk_plane),
    .in_face     (walk_face),
    .in_line     ({walk_ty, 4'd0}),
    .in_column   (walk_tx[7:1]),
    .in_tag      (1'b0),
    .out_valid   (address_valid),
    .out_address (address),
    .out_tag     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_requested <= 1'b0;
      next_valid     <= 1'b0;
      next_ready     <= 1'b0;
      alloc_slot     <= '0;
    end else begin
      if (run_start) begin
        alloc_slot <= '0;
      end else if (walk_advance) begin
        alloc_slot <= alloc_slot + {2'd0, walk_count};
      end
      if (walk_advance) begin
        next_requested <= 1'b1;
      end else if (address_valid) begin
        next_requested <= 1'b0;
      end
      if (address_valid) begin
        next_valid <= 1'b1;
      end else if (run_load) begin
        next_valid <= 1'b0;
      end
      next_ready <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        if ((3'(i) < next_count) && !slot_done[5'(next_slot + 5'(i))]) begin
          next_ready <= 1'b0;
        end
      end
    end
  end

  logic [39:0] next_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_plane <= '0;
      next_tx    <= '0;
      next_count <= '0;
      next_slot  <= '0;
    end else if (walk_advance) begin
      next_plane <= walk_plane;
      next_tx    <= walk_tx;
      next_count <= walk_count;
      next_slot  <= alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      next_address <= address;
    end
  end

  // WRITE ENGINE
  logic        run_active;
  logic        run_last_beat;
  logic [1:0]  run_plane;
  logic [39:0] line_address;
  logic [3:0]  line;
  logic [1:0]  beat;
  logic [1:0]  beat_last;          // beats in a line, minus one
  logic        first_odd;          // the run starts with the upper half of a beat
  logic        end_even;           // the run ends with the lower half of a beat
  logic [2:0]  run_count;
  logic [4:0]  run_slot;
  logic [15:0] pitch;
  logic [7:0]  end_tx;

  assign end_tx   = next_tx + {5'd0, next_count} - 8'd1;
  assign run_load = next_valid && next_ready && (!run_active || run_last_beat);

  always_comb begin
    case (run_plane)
      2'd1:    pitch = cfg_pitch[31:16];
      2'd2:    pitch = cfg_pitch[47:32];
      default: pitch = cfg_pitch[15:0];
    endcase
  end

  // The done flags of a run that has been taken are cleared a cycle later. No row can
  // reach those slots before the run is written and the slots are reserved again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_clear <= '0;
    end else begin
      slot_clear <= '0;
      if (run_load) begin
        for (int i = 0; i < 4; i++) begin
          if (3'(i) < next_count) begin
            slot_clear[5'(next_slot + 5'(i))] <= 1'b1;
          end
        end
      end
    end
  end

  // BEAT DECISIONS
  logic       w_credit;
  logic       aw_credit;
  logic       fire;
  logic [4:0] slot_low;
  logic [4:0] slot_high;
  logic       half_low;
  logic       half_high;
  logic [5:0] column;
  logic       burst_start;
  logic       burst_end;
  logic [1:0] beats_left;          // beats after this one in the line
  logic [3:0] burst_length;        // beats minus one

  assign slot_low    = run_slot + {2'd0, beat, 1'b0} - {4'd0, first_odd};
  assign slot_high   = slot_low + 5'd1;
  assign half_low    = !((beat == 2'd0) && first_odd);
  assign half_high   = !((beat == beat_last) && end_even);
  assign column      = line_address[11:6] + {4'd0, beat};
  assign burst_start = (beat == 2'd0) || (column == 6'd0);
  assign burst_end   = (beat == beat_last) || (column == 6'd63);
  assign beats_left  = beat_last - beat;

  // A burst ends at the line's last beat or before the next 4 KB boundary.
  always_comb begin
    if ((column == 6'd63) || (beats_left == 2'd0)) begin
      burst_length = 4'd0;
    end else if ((column == 6'd62) || (beats_left == 2'd1)) begin
      burst_length = 4'd1;
    end else begin
      burst_length = 4'd2;
    end
  end

  assign fire          = run_active && w_credit && (!burst_start || aw_credit);
  assign run_last_beat = fire && (line == 4'd15) && (beat == beat_last);

  always_comb begin
    claim            = '0;
    claim_address[0] = {slot_low[4:1], line};
    claim_address[1] = {slot_low[4:1], line};
    if (fire) begin
      if (half_low) begin
        claim[slot_low[0]]         = 1'b1;
        claim_address[slot_low[0]] = {slot_low[4:1], line};
      end
      if (half_high) begin
        claim[slot_high[0]]         = 1'b1;
        claim_address[slot_high[0]] = {slot_high[4:1], line};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
    end else if (run_load) begin
      run_active <= 1'b1;
    end else if (run_last_beat) begin
      run_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_plane    <= '0;
      line_address <= '0;
      line         <= '0;
      beat         <= '0;
      beat_last    <= '0;
      first_odd    <= 1'b0;
      end_even     <= 1'b0;
      run_count    <= '0;
      run_slot     <= '0;
    end else if (run_load) begin
      run_plane    <= next_plane;
      line_address <= next_address;
      line         <= 4'd0;
      beat         <= 2'd0;
      beat_last    <= 2'(end_tx[7:1] - next_tx[7:1]);
      first_odd    <= next_tx[0];
      end_even     <= ~end_tx[0];
      run_count    <= next_count;
      run_slot     <= next_slot;
    end else if (fire) begin
      if (beat == beat_last) begin
        beat         <= 2'd0;
        line         <= line + 4'd1;
        line_address <= line_address + {24'd0, pitch};
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  // STAGE A: SRAM READ
  logic        a_valid;
  logic        a_half_low;
  logic        a_half_high;
  logic        a_low_pair;
  logic        a_burst_end;
  logic        a_run_end;
  logic [2:0]  a_run_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      a_half_low     <= half_low;
      a_half_high    <= half_high;
      a_low_pair     <= slot_low[0];
      a_burst_end    <= burst_end;
      a_run_end      <= run_last_beat;
      a_run_count    <= run_count;
    end
  end

  // STAGE B: READ DATA
  logic        b_valid;
  logic        b_half_low;
  logic        b_half_high;
  logic        b_low_pair;
  logic        b_burst_end;
  logic        b_run_end;
  logic [2:0]  b_run_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_half_low     <= a_half_low;
      b_half_high    <= a_half_high;
      b_low_pair     <= a_low_pair;
      b_burst_end    <= a_burst_end;
      b_run_end      <= a_run_end;
      b_run_count    <= a_run_count;
    end
  end

  // HUB REGISTERS
  // An SRAM pair that was not read in stage A gives zeros, never its output.
  logic         w_hub_valid;
  logic [580:0] w_hub_data;        // {data, strobes, last, run tiles, run end}
  logic         aw_hub_valid;
  logic [43:0]  aw_hub_data;       // {address, length minus one}
  logic [255:0] low_half;
  logic [255:0] high_half;
  logic         w_hub_clk;

  assign low_half  = b_half_low  ? sram_rdata[b_low_pair]  : 256'd0;
  assign high_half = b_half_high ? sram_rdata[~b_low_pair] : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_hub_valid  <= 1'b0;
      aw_hub_valid <= 1'b0;
    end else begin
      w_hub_valid  <= b_valid;
      aw_hub_valid <= fire && burst_start;
    end
  end

  zpad_clock_gate u_w_hub_gate (
    .clk       (clk),
    .enable    (b_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (w_hub_clk)
  );

  always_ff @(posedge w_hub_clk) begin
    w_hub_data <= {high_half, low_half, {32{b_half_high}}, {32{b_half_low}}, b_burst_end, b_run_count, b_run_end};
  end

  // The address is registered at its burst's first beat, two cycles ahead of that
  // beat's data.
  always_ff @(posedge clk) begin
    if (fire && burst_start) begin
      aw_hub_data <= {line_address + {32'd0, beat, 6'd0}, burst_length};
    end
  end

  // FRAME PORT CHANNELS
  logic         w_accepted;
  logic [3:0]   w_accepted_tag;
  logic [43:0]  aw_out;
  logic [580:0] w_out;

  zpad_port_channel #(
    .WIDTH      (44),
    .DEPTH      (6),
    .TAG_WIDTH  (1),
    .CLOCK_GATE (1'b0)
  ) u_aw_channel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .credit_available (aw_credit),
    .credit_take      (fire && burst_start),
    .push_valid       (aw_hub_valid),
    .push_data        (aw_hub_data),
    .out_valid        (m_axi_awvalid),
    .out_data         (aw_out),
    .out_ready        (m_axi_awready),
    .accepted         (),
    .accepted_tag     ()
  );

  assign m_axi_awaddr = aw_out[43:4];
  assign m_axi_awlen  = {4'd0, aw_out[3:0]};

  zpad_port_channel #(
    .WIDTH      (581),
    .DEPTH      (6),
    .TAG_WIDTH  (4),
    .CLOCK_GATE (1'b1)
  ) u_w_channel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .credit_available (w_credit),
    .credit_take      (fire),
    .push_valid       (w_hub_valid),
    .push_data        (w_hub_data),
    .out_valid        (m_axi_wvalid),
    .out_data         (w_out),
    .out_ready        (m_axi_wready),
    .accepted         (w_accepted),
    .accepted_tag     (w_accepted_tag)
  );

  // Each strobe bit has a register of its own, since one register at the band
  // cannot drive 32 pins along it within the port budget.
  assign m_axi_wdata = w_out[580:69];
  assign m_axi_wstrb = w_out[68:5];
  // wlast is qualified by wvalid, so that it is known whenever the block is out of reset.
  assign m_axi_wlast = w_out[4] & m_axi_wvalid;

  assign free_valid = w_accepted && w_accepted_tag[0];
  assign free_count = w_accepted_tag[3:1];

  // WRITE RESPONSES
  // The response register sits in the band, far from the count, so the count's
  // next values are prepared and kept apart from the select.
  logic        b_q;
  logic [1:0]  bresp_q;
  logic [15:0] outstanding;
  (* keep *) logic [15:0] outstanding_up;
  (* keep *) logic [15:0] outstanding_down;

  assign outstanding_up   = outstanding + 16'd1;
  assign outstanding_down = outstanding - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_q         <= 1'b0;
      bresp_q     <= '0;
      outstanding <= '0;
      write_error <= 1'b0;
    end else begin
      b_q         <= b_transfer;
      bresp_q     <= m_axi_bresp;
      case ({aw_hub_valid, b_q})
        2'b10:   outstanding <= outstanding_up;
        2'b01:   outstanding <= outstanding_down;
        default: outstanding <= outstanding;
      endcase
      write_error <= b_q && (bresp_q != 2'd0);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(reserve_valid && ({3'd0, reserve_count} > free_slots)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(b_q && (outstanding == 16'd0) && !aw_hub_valid));

  assign write_finished = walk_finished && !next_requested && !next_valid && !run_active
                       && !a_valid && !b_valid && !w_hub_valid && (outstanding == 16'd0);

endmodule
