// Takes status words from the block's AXI4-Stream output and matches them, in order, to the expected events.
module zpad_tb_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  import zpad_tb_log::*;

  typedef struct {
    logic [31:0] word;
    longint      stamp;      // cycle of the event
  } expected_t;

  int          ready_percent = 100;
  bit          hold = 1'b0;  // tready held at 0
  expected_t   expected [$];
  logic [31:0] received [$];
  int          words = 0;

  function automatic void expect_word(logic [31:0] word, longint stamp);
    expected_t entry;
    entry.word = word;
    entry.stamp = stamp;
    expected.push_back(entry);
  endfunction

  function automatic void flush();
    expected.delete();
    received.delete();
  endfunction

  function automatic bit settled();
    return expected.size() == 0 && received.size() == 0;
  endfunction

  function automatic string explain(logic [31:0] word);
    case (word[31:28])
      4'd1: return "configuration taken";
      4'd2: return $sformatf("pad %0d finished, read error %0d, write error %0d", word[15:0],
                             word[24], word[25]);
      4'd3: return $sformatf("packet dropped, reason %0d", word[27:24]);
      4'd4: return $sformatf("pad %0d rejected", word[15:0]);
      default: return "unknown event";
    endcase
  endfunction

  // The ports do not show when an event arises inside the block, so events whose causes lie a
  // few cycles apart may leave in either order.
  localparam int ORDER_WINDOW = 8;

  function automatic void match();
    int found;
    longint apart;
    while (received.size() > 0 && expected.size() > 0) begin
      found = 0;
      if (received[0] != expected[0].word) begin
        for (int i = 1; i < expected.size() && found == 0; i++) begin
          apart = expected[i].stamp - expected[0].stamp;
          if (apart <= ORDER_WINDOW && apart >= -ORDER_WINDOW
              && received[0] == expected[i].word) begin
            found = i;
          end
        end
        if (found == 0) begin
          fail($sformatf("status 0x%08h (%s) where 0x%08h (%s) was due", received[0],
                         explain(received[0]), expected[0].word, explain(expected[0].word)));
        end
      end
      void'(received.pop_front());
      expected.delete(found);
    end
  endfunction

  // Matched between edges, once the bench has queued every event of the last edge
  always @(negedge clk) begin
    match();
  end

  always @(posedge clk) begin
    if (!rst_n || !armed) begin
      tready <= 1'b0;
    end else begin
      if (tvalid && tready) begin
        if (tlast !== 1'b1) begin
          fail("status word without tlast");
        end
        received.push_back(tdata);
        words++;
      end
      tready <= !hold && int'($urandom_range(99)) < ready_percent;
    end
  end

endmodule
