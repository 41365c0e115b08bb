// Handshake and reset rules of every output channel of the block.
module zpad_tb_protocol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,

  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rready,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bready,
  input  logic         cmd_tready,
  input  logic [31:0]  sts_tdata,
  input  logic         sts_tvalid,
  input  logic         sts_tlast,
  input  logic         sts_tready
);

  import zpad_tb_log::*;

  localparam int LEAVE_CYCLES = 16;         // the minimum reset length also bounds leaving reset

  logic [6:0]   handshake_outputs;
  logic         ar_held;
  logic         aw_held;
  logic         w_held;
  logic         sts_held;
  logic [54:0]  ar_payload;
  logic [54:0]  aw_payload;
  logic [576:0] w_payload;
  logic [32:0]  sts_payload;
  logic         was_in_reset = 1'b0;
  int           edges_since_reset = 0;

  assign handshake_outputs = {arvalid, rready, awvalid, wvalid, bready, cmd_tready, sts_tvalid};

  function automatic void check_quiet(string when);
    if (handshake_outputs !== 7'd0) begin
      fail($sformatf("%s: arvalid rready awvalid wvalid bready cmd_tready sts_tvalid = %b", when,
                     handshake_outputs));
    end
  endfunction

  // RESET
  // Checked a quarter period after the asynchronous fall, and at every edge while it lasts.
  always @(negedge rst_n) begin
    if ($realtime > 0.0) begin
      #0.15;
      check_quiet("just after rst_n fell");
    end
  end

  // STABILITY
  always @(posedge clk) begin
    was_in_reset <= !rst_n;
    if (!rst_n) begin
      if (armed) begin
        check_quiet("during reset");
      end
      ar_held <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      sts_held <= 1'b0;
      edges_since_reset <= 0;
    end else if (armed) begin
      if (was_in_reset) begin
        check_quiet("first edge after rst_n rose");
      end
      if (ar_held && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_payload)) begin
        fail("read address changed or withdrawn before arready");
      end
      if (aw_held && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_payload)) begin
        fail("write address changed or withdrawn before awready");
      end
      if (w_held && (!wvalid || {wdata, wstrb, wlast} != w_payload)) begin
        fail("write data changed or withdrawn before wready");
      end
      if (sts_held && (!sts_tvalid || {sts_tdata, sts_tlast} != sts_payload)) begin
        fail("status word changed or withdrawn before tready");
      end
      ar_held <= arvalid && !arready;
      aw_held <= awvalid && !awready;
      w_held <= wvalid && !wready;
      sts_held <= sts_tvalid && !sts_tready;
      ar_payload <= {arid, araddr, arlen, arsize, arburst};
      aw_payload <= {awid, awaddr, awlen, awsize, awburst};
      w_payload <= {wdata, wstrb, wlast};
      sts_payload <= {sts_tdata, sts_tlast};
      if (edges_since_reset < LEAVE_CYCLES) begin
        edges_since_reset <= edges_since_reset + 1;
      end
    end
  end

  // FIXED OUTPUTS
  // Checked in every cycle once the block works, not only at transfers.
  always @(posedge clk) begin
    if (armed && rst_n && edges_since_reset == LEAVE_CYCLES) begin
      if (rready !== 1'b1 || bready !== 1'b1) begin
        fail($sformatf("rready %b bready %b out of reset", rready, bready));
      end
      if ({arlen, arsize, arburst} !== {8'd0, 3'd6, 2'd1}) begin
        fail($sformatf("arlen %0d arsize %0d arburst %0d", arlen, arsize, arburst));
      end
      if ({awid, awsize, awburst} !== {2'd0, 3'd6, 2'd1}) begin
        fail($sformatf("awid %0d awsize %0d awburst %0d", awid, awsize, awburst));
      end
      if (wvalid !== 1'b1 && wlast !== 1'b0) begin
        fail($sformatf("wlast %b while wvalid %b", wlast, wvalid));
      end
      if (sts_tlast !== 1'b1) begin
        fail($sformatf("status tlast %b", sts_tlast));
      end
    end
  end

  // UNKNOWN VALUES
  // Only the four-state simulation can fail here, since the bench otherwise runs in two states.
  always @(posedge clk) begin
    if (armed && rst_n) begin
      if ($isunknown({handshake_outputs, wlast})) begin
        fail($sformatf("unknown valid, ready or wlast: %b %b", handshake_outputs, wlast));
      end
      if (arvalid === 1'b1 && $isunknown({arid, araddr, arlen, arsize, arburst})) begin
        fail("unknown read address fields while arvalid");
      end
      if (awvalid === 1'b1 && $isunknown({awid, awaddr, awlen, awsize, awburst})) begin
        fail("unknown write address fields while awvalid");
      end
      if (wvalid === 1'b1 && $isunknown(wstrb)) begin
        fail("unknown wstrb while wvalid");
      end
      if (sts_tvalid === 1'b1 && $isunknown({sts_tdata, sts_tlast})) begin
        fail("unknown status word while tvalid");
      end
    end
  end

endmodule
