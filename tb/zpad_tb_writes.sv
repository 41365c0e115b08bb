// Checks the write stream of each pad command against the reference, burst by burst and byte by byte.
module zpad_tb_writes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,

  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready
);

  import zpad_tb_log::*;
  import zpad_tb_frame::*;
  import zpad_tb_reference::*;

  // PAD STATE
  bit      running = 1'b0;
  config_t active;
  int      tag = 0;
  longint  started_cycle = 0;
  longint  finished_cycle = 0;
  int      finished_count = 0;
  int      finished_tag = 0;
  longint  samples = 0;          // guard samples written by the running or last pad
  longint  beat_count = 0;

  // Addresses and data follow the stream apart, since write data may come ahead of its address.
  burst_t stream [$];
  int     addresses_taken = 0;
  int     bursts_written = 0;      // bursts whose last data beat was taken
  int     data_beat = 0;
  int     responses_taken = 0;

  function automatic void start_pad(config_t c, int pad_tag);
    if (running) begin
      fail("a pad command started while another was running");
    end
    active = c;
    tag = pad_tag;
    build_stream(c, stream);
    addresses_taken = 0;
    bursts_written = 0;
    data_beat = 0;
    responses_taken = 0;
    samples = 0;
    beat_count = 0;
    started_cycle = cycle;
    running = 1'b1;
  endfunction

  function automatic void abandon();
    running = 1'b0;
    stream.delete();
    addresses_taken = 0;
    bursts_written = 0;
    data_beat = 0;
    responses_taken = 0;
  endfunction

  function automatic string describe(burst_t burst);
    return $sformatf("plane %0d face %0d line %0d x %0d to %0d", burst.plane, burst.face,
                     burst.line, burst.first_x, burst.end_x - 1);
  endfunction

  function automatic void check_address();
    burst_t burst;
    if (!running || addresses_taken == stream.size()) begin
      fail($sformatf("write burst 0x%010h with no pad write due", awaddr));
      return;
    end
    burst = stream[addresses_taken];
    if (longint'(awaddr) != burst.address || int'(awlen) + 1 != burst.length) begin
      fail($sformatf("write burst 0x%010h of %0d beats where 0x%010h of %0d beats was due (%s)",
                     awaddr, awlen + 1, burst.address, burst.length, describe(burst)));
    end
    addresses_taken++;
  endfunction

  // One beat: strobes exactly on the run's samples, zero bytes elsewhere, samples as the reference
  function automatic void check_beat();
    burst_t burst;
    longint address;
    int column;
    int x;
    int plane;
    int face;
    int px;
    int py;
    int expected;
    logic [1:0] strobe_pair;
    logic [15:0] sample;
    if (!running || bursts_written == stream.size()) begin
      fail("write data beat with no pad write due");
      return;
    end
    burst = stream[bursts_written];
    address = burst.address + 64 * data_beat;
    column = int'((address - sample_address(active, burst.plane, burst.face, 0, burst.line)) / 64);
    for (int k = 0; k < 32; k++) begin
      x = 32 * column + k;
      strobe_pair = wstrb[2 * k +: 2];
      sample = wdata[16 * k +: 16];
      if (x >= burst.first_x && x < burst.end_x) begin
        if (strobe_pair != 2'b11) begin
          fail($sformatf("strobes %b on guard sample x %0d of %s", strobe_pair, x, describe(burst)));
        end
        expected = guard_sample(active, burst.plane, burst.face, x, burst.line);
        if (sample != 16'(expected)) begin
          fail($sformatf("sample 0x%04h where %0d was due at x %0d of %s", sample, expected, x,
                         describe(burst)));
        end
        samples++;
      end else begin
        if (strobe_pair != 2'b00) begin
          fail($sformatf("strobes %b outside the run at x %0d of %s", strobe_pair, x,
                         describe(burst)));
        end
        if (sample != 16'd0) begin
          fail($sformatf("unstrobed bytes carry 0x%04h at x %0d of %s", sample, x, describe(burst)));
        end
      end

      // Independent of the stream order: no strobe may touch a face interior
      if (strobe_pair != 2'b00) begin
        locate(active, address + 2 * k, plane, face, px, py);
        if (plane < 0 || is_interior(active, plane, px, py)) begin
          fail($sformatf("strobe on a face interior byte at 0x%010h", address + 2 * k));
        end
      end
    end
    if (wlast != (data_beat == burst.length - 1)) begin
      fail($sformatf("wlast %0d on beat %0d of %s", wlast, data_beat, describe(burst)));
    end
    beat_count++;
    data_beat++;
    if (data_beat == burst.length) begin
      bursts_written++;
      data_beat = 0;
    end
  endfunction

  function automatic void take_response();
    if (!running) begin
      return;
    end
    // A burst is finished once both its address and its last data beat have been taken.
    if (responses_taken >= addresses_taken || responses_taken >= bursts_written) begin
      fail($sformatf("write response %0d with %0d bursts addressed and %0d written",
                     responses_taken + 1, addresses_taken, bursts_written));
      return;
    end
    responses_taken++;
    if (responses_taken == stream.size()) begin
      running = 1'b0;
      finished_cycle = cycle;
      finished_tag = tag;
      finished_count++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !armed) begin
      abandon();
    end else begin
      if (awvalid && awready) begin
        check_address();
      end
      if (wvalid && wready) begin
        check_beat();
      end
      if (bvalid && bready) begin
        take_response();
      end
    end
  end

endmodule
