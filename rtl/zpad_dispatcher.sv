// Tile dispatcher that reserves combiner slots for each run and hands the run to one slice.
module zpad_dispatcher (
  input  logic        clk,
  input  logic        rst_n,          // local synchronous reset

  // PAD COMMAND
  input  logic        pad_start,
  input  logic [15:0] pad_tag,
  input  logic [10:0] cfg_face_size,
  input  logic [7:0]  cfg_guard,
  output logic        pad_running,
  output logic        cfg_clear,
  output logic        run_start,      // starts the combiner's own walker

  // COMBINER
  input  logic [5:0]  free_slots,
  output logic        reserve_valid,
  output logic [2:0]  reserve_count,
  input  logic        write_finished,
  input  logic        read_error,
  input  logic        write_error,

  // COMPLETION
  output logic        finish_valid,
  input  logic        finish_ready,
  output logic [31:0] finish_word,

  // SLICES
  output logic [3:0]  tile_valid,
  output logic [7:0]  tile_plane,     // slice s in bits 2s+1 to 2s
  output logic [11:0] tile_face,      // slice s in bits 3s+2 to 3s
  output logic [31:0] tile_x,         // slice s in bits 8s+7 to 8s
  output logic [31:0] tile_y,
  output logic [19:0] tile_slot,      // slice s in bits 5s+4 to 5s
  input  logic [3:0]  tile_credit,
  input  logic [3:0]  tile_done
);

  // SLICE RETURNS
  logic [3:0] credit_q;
  logic [3:0] done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      done_q   <= '0;
    end else begin
      credit_q <= tile_credit;
      done_q   <= tile_done;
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

  // SLICE RUN REGISTERS
  logic [1:0] credits     [4];
  logic [2:0] outstanding [4];
  logic       run_valid   [4];
  logic [1:0] run_plane   [4];
  logic [2:0] run_face    [4];
  logic [7:0] run_ty      [4];
  logic [7:0] run_tx      [4];
  logic [2:0] run_left    [4];
  logic [4:0] run_slot    [4];
  logic [3:0] slice_free;
  logic [3:0] slice_idle;
  logic [3:0] issue;
  logic [3:0] assign_to;
  logic [1:0] priority_ptr;
  logic [4:0] tail_slot;
  logic       assign_enable;

  for (genvar s = 0; s < 4; s++) begin : g_status
    assign slice_free[s] = ~run_valid[s];
    assign slice_idle[s] = (credits[s] == 2'd2) && (outstanding[s] == 3'd0);
    assign issue[s]      = run_valid[s] && (credits[s] != 2'd0);
  end

  // Rotating choice among the slices whose run register is empty.
  always_comb begin
    assign_to = '0;
    for (int i = 3; i >= 0; i--) begin
      if (slice_free[2'(priority_ptr + 2'(i))]) begin
        assign_to = '0;
        assign_to[2'(priority_ptr + 2'(i))] = 1'b1;
      end
    end
  end

  assign walk_advance  = assign_enable && walk_valid && (slice_free != 4'd0) && ({3'd0, walk_count} <= free_slots);
  assign reserve_valid = walk_advance;
  assign reserve_count = walk_count;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s]     <= 2'd2;
        outstanding[s] <= 3'd0;
        run_valid[s]   <= 1'b0;
        tile_valid[s]  <= 1'b0;
      end else begin
        credits[s]     <= credits[s] - 2'(issue[s]) + 2'(credit_q[s]);
        outstanding[s] <= outstanding[s] + 3'(issue[s]) - 3'(done_q[s]);
        tile_valid[s]  <= issue[s];
        if (walk_advance && assign_to[s]) begin
          run_valid[s] <= 1'b1;
        end else if (issue[s] && (run_left[s] == 3'd1)) begin
          run_valid[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run_plane[s] <= '0;
        run_face[s]  <= '0;
        run_ty[s]    <= '0;
        run_tx[s]    <= '0;
        run_left[s]  <= '0;
        run_slot[s]  <= '0;
      end else if (walk_advance && assign_to[s]) begin
        run_plane[s] <= walk_plane;
        run_face[s]  <= walk_face;
        run_ty[s]    <= walk_ty;
        run_tx[s]    <= walk_tx;
        run_left[s]  <= walk_count;
        run_slot[s]  <= tail_slot;
      end else if (issue[s]) begin
        run_tx[s]   <= run_tx[s] + 8'd1;
        run_left[s] <= run_left[s] - 3'd1;
        run_slot[s] <= run_slot[s] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (issue[s]) begin
        tile_plane[2*s +: 2] <= run_plane[s];
        tile_face[3*s +: 3]  <= run_face[s];
        tile_x[8*s +: 8]     <= run_tx[s];
        tile_y[8*s +: 8]     <= run_ty[s];
        tile_slot[5*s +: 5]  <= run_slot[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_ptr <= '0;
      tail_slot    <= '0;
    end else if (run_start) begin
      tail_slot <= '0;
    end else if (walk_advance) begin
      tail_slot <= tail_slot + {2'd0, walk_count};
      for (int s = 0; s < 4; s++) begin
        if (assign_to[s]) begin
          priority_ptr <= 2'(s + 1);
        end
      end
    end
  end

  // PAD SEQUENCE
  // The state is one-hot, so that each output and each term of the next state
  // reads a single flop rather than a decode of an encoded state.
  localparam int IDLE   = 0;
  localparam int QUIET  = 1;
  localparam int CLEAR  = 2;
  localparam int RUN    = 3;
  localparam int DRAIN  = 4;
  localparam int REPORT = 5;

  logic [5:0] state;              // one flop for each state above
  logic [5:0] state_next;
  logic       read_error_flag;
  logic       write_error_flag;
  logic       slices_quiet;
  logic       all_issued;
  logic       run_done;

  assign slices_quiet  = (slice_idle == 4'hf);
  assign all_issued    = walk_finished && (slice_free == 4'hf);
  assign assign_enable = state[RUN];
  assign pad_running   = ~state[IDLE];
  assign finish_valid  = state[REPORT];
  assign finish_word   = {4'd2, 2'd0, write_error_flag, read_error_flag, 8'd0, pad_tag};

  // The walker's finished flag is still set from the previous pad in the first
  // cycle of RUN, so DRAIN is entered only once the walker has been started.
  assign run_done = all_issued && !run_start;

  // NEXT STATE
  assign state_next[IDLE]   = (state[IDLE] & ~pad_start) | (state[REPORT] & finish_ready);
  assign state_next[QUIET]  = (state[IDLE] & pad_start) | (state[QUIET] & ~slices_quiet);
  assign state_next[CLEAR]  = state[QUIET] & slices_quiet;
  assign state_next[RUN]    = state[CLEAR] | (state[RUN] & ~run_done);
  assign state_next[DRAIN]  = (state[RUN] & run_done) | (state[DRAIN] & ~write_finished);
  assign state_next[REPORT] = (state[DRAIN] & write_finished) | (state[REPORT] & ~finish_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= 6'(1) << IDLE;
      cfg_clear        <= 1'b0;
      run_start        <= 1'b0;
      read_error_flag  <= 1'b0;
      write_error_flag <= 1'b0;
    end else begin
      state     <= state_next;
      cfg_clear <= state[QUIET] & slices_quiet;
      run_start <= state[CLEAR];
      if (read_error) begin
        read_error_flag <= 1'b1;
      end
      if (write_error) begin
        write_error_flag <= 1'b1;
      end
      if (state[IDLE] && pad_start) begin
        read_error_flag  <= 1'b0;
        write_error_flag <= 1'b0;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(state));

  // A pad command starts only while no earlier one runs.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pad_start |-> state[IDLE]);

endmodule
