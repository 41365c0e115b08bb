// Four-entry status queue with reservations for decoded packets and one waiting completion.
module zpad_status (
  input  logic        clk,
  input  logic        rst_n,          // local synchronous reset
  input  logic        port_enable,    // synchronizer output

  // PARSER
  input  logic        reserve,
  input  logic        release_slot,
  input  logic        event_valid,
  input  logic [31:0] event_word,
  output logic        room_next,

  // COMPLETION
  input  logic        finish_valid,
  output logic        finish_ready,
  input  logic [31:0] finish_word,

  // STATUS STREAM
  output logic [31:0] m_axis_sts_tdata,
  output logic        m_axis_sts_tvalid,
  input  logic        m_axis_sts_tready,
  output logic        m_axis_sts_tlast
);

  // OCCUPANCY
  // Occupancy counts queued words, decoded packets still to report and a waiting
  // completion, so that a packet is never taken without a place for its word. The
  // room and the next occupancy are prepared from registers for each outcome of a
  // late completion, reserve and pop, which only select. The outcomes with a
  // completion offered count it only while none is pending, so that finish_valid
  // selects directly and the 32 loads of pending_word stay off the select. They are
  // kept apart, since synthesis otherwise moves the completion back to the head of
  // a sum.
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  reserved;
  logic        pending;
  logic [31:0] pending_word;
  logic        valid_reg;
  logic        pop;
  logic        push_finish;
  logic        finish_accept;
  logic        release_only;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;
  logic        room_if_reserve;
  logic        room_if_same;
  logic        room_if_pop;
  logic [2:0]  occupancy_if_reserve;
  logic [2:0]  occupancy_if_same;
  logic [2:0]  occupancy_if_pop;

  (* keep *) logic [3:0] occupancy_kept;      // after a release, no completion offered
  (* keep *) logic [3:0] occupancy_offered;   // after a release, a completion offered
  (* keep *) logic [2:0] occupancy_kept_up;
  (* keep *) logic [2:0] occupancy_kept_down;
  (* keep *) logic [2:0] occupancy_offered_up;
  (* keep *) logic [2:0] occupancy_offered_down;

  assign pop           = valid_reg & m_axis_sts_tready;
  assign push_finish   = pending & ({1'b0, count} + {2'b00, reserved} < 4'd4);
  assign finish_accept = finish_valid & ~pending;
  assign finish_ready  = ~pending;
  assign release_only  = release_slot & ~event_valid;
  assign count_next    = count - 3'(pop) + 3'(event_valid) + 3'(push_finish);

  assign occupancy_kept         = {1'b0, occupancy} - 4'(release_only);
  assign occupancy_offered      = occupancy_kept + {3'd0, ~pending};
  assign occupancy_kept_up      = 3'(occupancy_kept + 4'd1);
  assign occupancy_kept_down    = 3'(occupancy_kept - 4'd1);
  assign occupancy_offered_up   = 3'(occupancy_offered + 4'd1);
  assign occupancy_offered_down = 3'(occupancy_offered - 4'd1);

  assign room_if_reserve = finish_valid ? (occupancy_offered <= 4'd2) : (occupancy_kept <= 4'd2);
  assign room_if_same    = finish_valid ? (occupancy_offered <= 4'd3) : (occupancy_kept <= 4'd3);
  assign room_if_pop     = finish_valid ? (occupancy_offered <= 4'd4) : (occupancy_kept <= 4'd4);

  assign occupancy_if_reserve = finish_valid ? occupancy_offered_up   : occupancy_kept_up;
  assign occupancy_if_same    = finish_valid ? occupancy_offered[2:0] : occupancy_kept[2:0];
  assign occupancy_if_pop     = finish_valid ? occupancy_offered_down : occupancy_kept_down;

  always_comb begin
    case ({reserve, pop})
      2'b10: begin
        room_next      = room_if_reserve;
        occupancy_next = occupancy_if_reserve;
      end
      2'b01: begin
        room_next      = room_if_pop;
        occupancy_next = occupancy_if_pop;
      end
      default: begin
        room_next      = room_if_same;
        occupancy_next = occupancy_if_same;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      reserved  <= '0;
      pending   <= 1'b0;
      valid_reg <= 1'b0;
      occupancy <= '0;
    end else begin
      count     <= count_next;
      reserved  <= reserved + 2'(reserve) - 2'(release_slot);
      pending   <= (pending & ~push_finish) | finish_accept;
      valid_reg <= (count_next != 3'd0);
      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid & finish_ready) begin
      pending_word <= finish_word;
    end
  end

  // QUEUE
  // Entry 0 drives the port. A decoded packet's word goes ahead of a completion
  // written in the same cycle. Both outcomes of a pop are prepared from registers,
  // and tready only selects between them.
  logic [31:0] entry      [4];
  logic [31:0] entry_kept [4];
  logic [31:0] entry_shift[4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_kept[i]  = entry[i];
      entry_shift[i] = (i < 3) ? entry[(i < 3) ? i + 1 : i] : entry[i];
      if (event_valid && (count == 3'(i))) begin
        entry_kept[i] = event_word;
      end else if (push_finish && (count + 3'(event_valid) == 3'(i))) begin
        entry_kept[i] = pending_word;
      end
      if (event_valid && (count == 3'(i + 1))) begin
        entry_shift[i] = event_word;
      end else if (push_finish && (count + 3'(event_valid) == 3'(i + 1))) begin
        entry_shift[i] = pending_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      entry[i] <= pop ? entry_shift[i] : entry_kept[i];
    end
  end

  assign m_axis_sts_tdata  = entry[0];
  assign m_axis_sts_tvalid = valid_reg & port_enable;
  assign m_axis_sts_tlast  = 1'b1;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) count_next <= 3'd4);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(event_valid && (reserved == 2'd0)));

endmodule
