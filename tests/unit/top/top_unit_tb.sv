`timescale 1ns/1ps

module top_unit_tb;

  import top_unit_pkg::*;

  // CLOCK AND RESET
  real  period_ns = 0.6734;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk) cycle++;

  // DUT PORTS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic [1:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [1:0]   rid;
  logic [511:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic [1:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [511:0] wdata;
  logic [63:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [63:0]  cmd_tdata = '0;
  logic         cmd_tvalid = 1'b0;
  logic         cmd_tready;
  logic         cmd_tlast = 1'b0;
  logic [31:0]  sts_tdata;
  logic         sts_tvalid;
  logic         sts_tready;
  logic         sts_tlast;

  zpad_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .m_axi_arid        (arid),
    .m_axi_araddr      (araddr),
    .m_axi_arlen       (arlen),
    .m_axi_arsize      (arsize),
    .m_axi_arburst     (arburst),
    .m_axi_arvalid     (arvalid),
    .m_axi_arready     (arready),
    .m_axi_rid         (rid),
    .m_axi_rdata       (rdata),
    .m_axi_rresp       (rresp),
    .m_axi_rlast       (rlast),
    .m_axi_rvalid      (rvalid),
    .m_axi_rready      (rready),
    .m_axi_awid        (awid),
    .m_axi_awaddr      (awaddr),
    .m_axi_awlen       (awlen),
    .m_axi_awsize      (awsize),
    .m_axi_awburst     (awburst),
    .m_axi_awvalid     (awvalid),
    .m_axi_awready     (awready),
    .m_axi_wdata       (wdata),
    .m_axi_wstrb       (wstrb),
    .m_axi_wlast       (wlast),
    .m_axi_wvalid      (wvalid),
    .m_axi_wready      (wready),
    .m_axi_bid         (bid),
    .m_axi_bresp       (bresp),
    .m_axi_bvalid      (bvalid),
    .m_axi_bready      (bready),
    .s_axis_cmd_tdata  (cmd_tdata),
    .s_axis_cmd_tvalid (cmd_tvalid),
    .s_axis_cmd_tready (cmd_tready),
    .s_axis_cmd_tlast  (cmd_tlast),
    .m_axis_sts_tdata  (sts_tdata),
    .m_axis_sts_tvalid (sts_tvalid),
    .m_axis_sts_tready (sts_tready),
    .m_axis_sts_tlast  (sts_tlast)
  );

  // KNOBS
  int unsigned ar_stall_pct  = 0;
  int unsigned aw_stall_pct  = 0;
  int unsigned w_stall_pct   = 0;
  int unsigned sts_stall_pct = 0;
  int unsigned rresp_err_pct = 0;
  int unsigned bresp_err_pct = 0;
  bit          sts_hold      = 1'b0;

  function automatic bit chance(int unsigned pct);
    return ($urandom_range(0, 99) < pct);
  endfunction

  // CONFIGURATION PACKETS
  typedef struct {
    int unsigned     n;
    int unsigned     g;
    logic [143:0]    adjacency;
    longint unsigned base  [3];
    longint unsigned stride[3];
    longint unsigned pitch [3];
  } config_t;

  function automatic logic [143:0] ring_adjacency();
    logic [143:0] table_bits;
    for (int e = 0; e < 24; e++) begin
      table_bits[6*e +: 6] = 6'(((e / 4) + 1 + (e % 4)) % 6) | 6'((e % 4) << 3);
    end
    return table_bits;
  endfunction

  function automatic void config_packet(config_t c, output logic [63:0] beats [10]);
    for (int b = 0; b < 10; b++) begin
      beats[b] = '0;
    end
    beats[0][63:60] = 4'd1;
    beats[0][10:0]  = 11'(c.n);
    beats[0][23:16] = 8'(c.g);
    for (int b = 1; b <= 3; b++) begin
      beats[b][47:0] = c.adjacency[48*(b-1) +: 48];
    end
    for (int p = 0; p < 3; p++) begin
      beats[4+2*p][39:0]  = 40'(c.base[p]);
      beats[5+2*p][31:0]  = 32'(c.stride[p]);
      beats[5+2*p][47:32] = 16'(c.pitch[p]);
    end
  endfunction

  // COMMAND DRIVER
  longint unsigned last_accept_cycle;

  task automatic send_beat(logic [63:0] data, bit last);
    // Driven and sampled at the falling edge, where tready is stable.
    @(negedge clk);
    cmd_tvalid = 1'b1;
    cmd_tdata  = data;
    cmd_tlast  = last;
    while (!cmd_tready) begin
      @(negedge clk);
    end
    @(posedge clk);
    last_accept_cycle = cycle;
    @(negedge clk);
    cmd_tvalid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  task automatic send_packet(logic [63:0] beats [10], int count, int last_at);
    for (int b = 0; b < count; b++) begin
      send_beat(beats[b], b == last_at);
    end
  endtask

  task automatic send_config(config_t c);
    logic [63:0] beats [10];
    config_packet(c, beats);
    send_packet(beats, 10, 9);
  endtask

  // EXPECTED WRITE STREAM
  logic [39:0]  expect_address [$];
  logic [1:0]   expect_strobe  [$];
  logic [511:0] expect_data    [$];
  bit           expect_start   [$];

  // Loop bounds of the reference are variables, so that the simulator does not unroll it.
  int planes       = 3;
  int faces        = 6;
  int beat_samples = 32;

  // Runs in write order, lines, beats, 4 KB bursts and half-beat strobes of one pad.
  function automatic void expect_pad(config_t c);
    for (int p = 0; p < planes; p++) begin
      int n_p;
      int g_p;
      int w_p;
      n_p = (p == 0) ? c.n : c.n / 2;
      g_p = (p == 0) ? c.g : c.g / 2;
      w_p = n_p + 2 * g_p;
      for (int f = 0; f < faces; f++) begin
        for (int ty = 0; ty < w_p / 16; ty++) begin
          int segment_start [2];
          int segment_end   [2];
          int segments;
          if ((ty < g_p / 16) || (ty >= (g_p + n_p) / 16)) begin
            segments = 1;
            segment_start[0] = 0;
            segment_end[0]   = w_p / 16;
          end else begin
            segments = 2;
            segment_start[0] = 0;
            segment_end[0]   = g_p / 16;
            segment_start[1] = (g_p + n_p) / 16;
            segment_end[1]   = w_p / 16;
          end
          for (int s = 0; s < segments; s++) begin
            for (int tx = segment_start[s]; tx < segment_end[s]; tx += 4) begin
              int x_a;
              int x_b;
              x_a = 16 * tx;
              x_b = 16 * ((tx + 4 < segment_end[s]) ? tx + 4 : segment_end[s]);
              for (int line = 0; line < 16; line++) begin
                int y;
                y = 16 * ty + line;
                for (int b = x_a / 32; b <= (x_b - 1) / 32; b++) begin
                  longint unsigned address;
                  logic [511:0]    data;
                  logic [1:0]      strobe;
                  address = c.base[p] + f * c.stride[p] + y * c.pitch[p] + 64 * b;
                  data    = '0;
                  for (int h = 0; h < 2; h++) begin
                    strobe[h] = (32 * b + 16 * h >= x_a) && (32 * b + 16 * h < x_b);
                  end
                  for (int k = 0; k < beat_samples; k++) begin
                    int x;
                    x = 32 * b + k;
                    if ((x >= x_a) && (x < x_b)) begin
                      data[16*k +: 16] = {6'd0, sample(p, f, x, y)};
                    end
                  end
                  expect_address.push_back(40'(address));
                  expect_strobe.push_back(strobe);
                  expect_data.push_back(data);
                  expect_start.push_back((b == x_a / 32) || (address % 4096 == 0));
                end
              end
            end
          end
        end
      end
    end
  endfunction

  config_t pad_requests [$];

  task automatic send_pad(config_t c, logic [15:0] tag, bit expect_writes);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd2;
    beat[15:0]  = tag;
    send_beat(beat, 1'b1);
    if (expect_writes) begin
      for (int p = 0; p < 3; p++) begin
        base[p]   = c.base[p];
        stride[p] = c.stride[p];
        pitch[p]  = c.pitch[p];
      end
      pad_requests.push_back(c);
      @(negedge clk);
    end
  endtask

  // The reference is called from one place only, so that the simulator builds it once.
  always @(posedge clk) begin
    if (pad_requests.size() != 0) begin
      expect_pad(pad_requests.pop_front());
    end
  end

  // MEMORY MODEL: READS
  typedef struct {
    longint unsigned address;
    longint unsigned due;
  } read_t;

  read_t       reads [4][$];
  int unsigned reads_total;
  logic [1:0]  r_pick = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        reads[i].delete();
      end
    end else begin
      arready <= !chance(ar_stall_pct);
      if (arvalid && arready) begin
        reads_total++;
        if ((arlen != 0) || (arsize != 6) || (arburst != 1) || (araddr[5:0] != 0)) begin
          fail($sformatf("AR fields wrong: addr %0h len %0d size %0d burst %0d", araddr, arlen, arsize, arburst));
        end
        reads[arid].push_back('{araddr, cycle + $urandom_range(40, 120)});
      end
      if (rvalid && rready) begin
        r_cycle[rid].push_back(cycle);
      end
      if (!rvalid || rready) begin
        bit found;
        found = 1'b0;
        rvalid <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          logic [1:0] id;
          id = 2'(r_pick + i);
          if (!found && (reads[id].size() != 0) && (reads[id][0].due <= cycle)) begin
            found = 1'b1;
            rvalid <= 1'b1;
            rid    <= id;
            rdata  <= memory_beat(reads[id][0].address);
            rresp  <= chance(rresp_err_pct) ? 2'd2 : 2'd0;
            void'(reads[id].pop_front());
          end
        end
        r_pick <= r_pick + 2'd1;
      end
    end
  end

  assign rlast = 1'b1;

  // MEMORY MODEL: WRITES
  // A W beat may come ahead of its burst's address. Beats wait in order and are
  // matched to the bursts as their addresses are taken, and a burst's response
  // falls due once both its address and its last beat have been taken.
  typedef struct {
    longint unsigned address;
    int unsigned     length;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } beat_t;

  burst_t          bursts [$];
  beat_t           waiting_beats [$];
  int unsigned     beat_in_burst;
  longint unsigned b_due [$];
  int unsigned     beats_written;
  int unsigned     early_beats;         // taken ahead of their burst's address
  int unsigned     samples_written;
  int unsigned     streak;
  int unsigned     longest_streak;
  longint unsigned last_w_cycle;

  function automatic void check_beat(beat_t beat);
    longint unsigned address;
    address = bursts[0].address + 64 * beat_in_burst;
    if (expect_address.size() == 0) begin
      fail($sformatf("unexpected write at %0h", address));
    end else begin
      logic [39:0]  e_address;
      logic [1:0]   e_strobe;
      logic [511:0] e_data;
      bit           e_start;
      e_address = expect_address.pop_front();
      e_strobe  = expect_strobe.pop_front();
      e_data    = expect_data.pop_front();
      e_start   = expect_start.pop_front();
      if (address != e_address) begin
        fail($sformatf("write at %0h, expected %0h", address, e_address));
      end
      if (beat.strobe !== {{32{e_strobe[1]}}, {32{e_strobe[0]}}}) begin
        fail($sformatf("strobe %h at %0h, expected halves %b", beat.strobe, address, e_strobe));
      end
      if (beat.data !== e_data) begin
        fail($sformatf("data at %0h differ", address));
      end
      if (e_start != (beat_in_burst == 0)) begin
        fail($sformatf("burst boundary wrong at %0h", address));
      end
      samples_written += 16 * (int'(e_strobe[0]) + int'(e_strobe[1]));
    end
    if (beat.last != (beat_in_burst + 1 == bursts[0].length)) begin
      fail($sformatf("wlast wrong at %0h", address));
    end
    beat_in_burst++;
    if (beat_in_burst == bursts[0].length) begin
      void'(bursts.pop_front());
      beat_in_burst = 0;
      b_due.push_back(cycle + 20);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      awready  <= 1'b0;
      wready   <= 1'b0;
      bvalid   <= 1'b0;
      bursts.delete();
      waiting_beats.delete();
      b_due.delete();
      beat_in_burst = 0;
    end else begin
      awready <= !chance(aw_stall_pct);
      wready  <= !chance(w_stall_pct);

      if (awvalid && awready) begin
        if ((awid != 0) || (awsize != 6) || (awburst != 1) || (awaddr[5:0] != 0) || (awlen > 15)) begin
          fail($sformatf("AW fields wrong: addr %0h len %0d", awaddr, awlen));
        end
        if ((awaddr % 4096) + 64 * (awlen + 1) > 4096) begin
          fail($sformatf("burst at %0h of %0d beats crosses 4 KB", awaddr, awlen + 1));
        end
        bursts.push_back('{awaddr, awlen + 1});
      end

      if (wvalid && wready) begin
        beats_written++;
        streak = (last_w_cycle + 1 == cycle) ? streak + 1 : 1;
        last_w_cycle = cycle;
        if (streak > longest_streak) begin
          longest_streak = streak;
        end
        waiting_beats.push_back('{wdata, wstrb, wlast});
        if (bursts.size() == 0) begin
          early_beats++;
        end
      end

      while ((bursts.size() != 0) && (waiting_beats.size() != 0)) begin
        check_beat(waiting_beats.pop_front());
      end

      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && (b_due.size() != 0) && (b_due[0] <= cycle)) begin
        void'(b_due.pop_front());
        bvalid <= 1'b1;
        bresp  <= chance(bresp_err_pct) ? 2'd2 : 2'd0;
      end
    end
  end

  assign bid = 2'd0;

  // STATUS SINK
  logic [31:0] status_words [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      sts_tready <= 1'b0;
    end else begin
      sts_tready <= !sts_hold && !chance(sts_stall_pct);
      if (sts_tvalid && sts_tready) begin
        status_words.push_back(sts_tdata);
        if (sts_tlast !== 1'b1) begin
          fail("status word without tlast");
        end
      end
    end
  end

  task automatic wait_status(int count, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((status_words.size() < count) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    if (status_words.size() < count) begin
      fail($sformatf("%0d status words after %0d cycles, expected %0d", status_words.size(), limit, count));
    end
  endtask

  task automatic check_status(logic [31:0] expected [$]);
    if (status_words.size() != expected.size()) begin
      fail($sformatf("%0d status words, expected %0d", status_words.size(), expected.size()));
    end
    for (int i = 0; i < expected.size() && i < status_words.size(); i++) begin
      if (status_words[i] !== expected[i]) begin
        fail($sformatf("status word %0d is %h, expected %h", i, status_words[i], expected[i]));
      end
    end
    status_words.delete();
  endtask

  task automatic check_drained();
    if (expect_address.size() != 0) begin
      fail($sformatf("%0d expected beats were never written", expect_address.size()));
    end
    if (waiting_beats.size() != 0) begin
      fail($sformatf("%0d W beats never had an address", waiting_beats.size()));
    end
    if (bursts.size() != 0) begin
      fail($sformatf("%0d write addresses never had all their beats", bursts.size()));
    end
  endtask

  // RESET CHECKS
  task automatic check_quiet(string when);
    if ({arvalid, awvalid, wvalid, rready, bready, cmd_tready, sts_tvalid} !== 7'd0) begin
      fail($sformatf("a valid or ready output is not 0 %s", when));
    end
  endtask

  // After reset every control output of the top is known.
  always @(posedge clk) begin
    if (rst_n && (cycle > ready_from)
        && $isunknown({arvalid, awvalid, wvalid, rready, bready, cmd_tready, sts_tvalid, sts_tlast, wlast})) begin
      fail("a control output is unknown after reset");
    end
  end

  task automatic apply_reset(int cycles);
    rst_n <= 1'b0;
    #(period_ns * 0.3);
    check_quiet("just after rst_n fell");
    repeat (cycles) begin
      @(negedge clk);
      check_quiet("during reset");
    end
    rst_n <= 1'b1;
  endtask

  // rready and bready stay 1 out of reset.
  longint unsigned ready_from;

  always @(posedge clk) begin
    if (rst_n && (cycle > ready_from) && (!rready || !bready)) begin
      fail("rready or bready is 0 out of reset");
    end
  end

  // CONFIGURATIONS
  config_t config_a;
  config_t config_b;

  initial begin
    // N 64 and G 32: luma lines of 128 samples, chroma bands of 16. Bases sit just
    // below 4 KB boundaries and the pitch is not a power of two, so lines cross them.
    config_a.n         = 64;
    config_a.g         = 32;
    config_a.adjacency = ring_adjacency();
    config_a.base[0]   = 40'h0_0000_0FC0;
    config_a.base[1]   = 40'h0_0010_0F80;
    config_a.base[2]   = 40'h0_0020_0040;
    config_a.stride[0] = 32'h0001_0000;
    config_a.stride[1] = 32'h0000_8000;
    config_a.stride[2] = 32'h0000_8000;
    config_a.pitch[0]  = 320;
    config_a.pitch[1]  = 192;
    config_a.pitch[2]  = 128;

    config_b           = config_a;
    config_b.n         = 96;
    config_b.g         = 32;
    config_b.base[0]   = 40'h1_0000_0000;
    config_b.base[1]   = 40'h1_0040_0FC0;
    config_b.base[2]   = 40'h1_0080_0000;
    config_b.stride[0] = 32'h0002_0000;
    config_b.stride[1] = 32'h0001_0000;
    config_b.stride[2] = 32'h0001_0000;
    config_b.pitch[0]  = 384;
    config_b.pitch[1]  = 256;
    config_b.pitch[2]  = 192;
  end

  // TESTS
  string test_name = "basic";

  task automatic test_basic();
    logic [31:0] words [$];
    send_config(config_a);
    send_pad(config_a, 16'h1234, 1'b1);
    wait_status(2, 200000);
    words = '{32'h1000_0000, 32'h2000_1234};
    check_status(words);
    check_drained();
    if (longest_streak < 12) begin
      fail($sformatf("longest run of back-to-back W beats is %0d", longest_streak));
    end
  endtask

  task automatic test_malformed();
    logic [63:0] beats [10];
    logic [31:0] words [$];
    config_t     bad;

    // Pad command before any configuration
    send_pad(config_a, 16'h0001, 1'b0);

    // Short, long and unknown packets
    config_packet(config_a, beats);
    send_packet(beats, 3, 2);
    send_packet(beats, 12, 11);
    beats[0][63:60] = 4'd7;
    send_packet(beats, 2, 1);
    beats[0][63:60] = 4'd0;
    send_packet(beats, 1, 0);

    // Field errors
    bad = config_a;
    bad.n = 80;
    config_packet(bad, beats);
    send_packet(beats, 10, 9);
    bad = config_a;
    bad.g = 64;
    config_packet(bad, beats);
    send_packet(beats, 10, 9);
    bad = config_a;
    bad.adjacency[6*13 +: 3] = 3'd3;
    config_packet(bad, beats);
    send_packet(beats, 10, 9);
    bad = config_a;
    bad.base[2] = config_a.base[2] + 32;
    config_packet(bad, beats);
    send_packet(beats, 10, 9);
    bad = config_a;
    bad.pitch[1] = 64;
    config_packet(bad, beats);
    send_packet(beats, 10, 9);

    // Long pad command: the pad beat without tlast and the beat that closes it
    beats[0] = '0;
    beats[0][63:60] = 4'd2;
    beats[1] = '0;
    send_packet(beats, 2, 1);

    wait_status(11, 2000);
    words = '{32'h4000_0001, 32'h3100_0000, 32'h3200_0000, 32'h3300_0000, 32'h3300_0000,
              32'h3400_0000, 32'h3400_0000, 32'h3400_0000, 32'h3400_0000, 32'h3400_0000,
              32'h3200_0000};
    check_status(words);
    if (reads_total != 0 || beats_written != 0) begin
      fail("a malformed packet started frame traffic");
    end

    // A good configuration, a pad, and during it a second configuration and a short
    // packet. The second pad must use the second configuration.
    send_config(config_a);
    send_pad(config_a, 16'h00a1, 1'b1);
    send_config(config_b);
    config_packet(config_a, beats);
    beats[0][10:0] = 11'd128;
    send_packet(beats, 5, 4);
    send_pad(config_b, 16'h00b2, 1'b1);
    wait_status(5, 400000);
    words = '{32'h1000_0000, 32'h1000_0000, 32'h3100_0000, 32'h2000_00a1, 32'h2000_00b2};
    check_status(words);
    check_drained();
  endtask

  task automatic test_stall();
    logic [63:0] beats [10];
    logic [31:0] words [$];

    // Status back-pressure: six rejected pad commands against a stopped status sink.
    sts_hold = 1'b1;
    for (int i = 1; i <= 4; i++) begin
      send_pad(config_a, 16'(i), 1'b0);
    end
    fork
      begin
        send_pad(config_a, 16'd5, 1'b0);
        send_pad(config_a, 16'd6, 1'b0);
      end
      begin
        repeat (200) @(negedge clk);
        if (status_words.size() != 0) begin
          fail("status words passed a stopped sink");
        end
        if (last_accept_cycle + 150 > cycle) begin
          fail("a packet's last beat was taken while the status queue was full");
        end
        sts_hold = 1'b0;
      end
    join
    wait_status(6, 2000);
    words = '{32'h4000_0001, 32'h4000_0002, 32'h4000_0003, 32'h4000_0004, 32'h4000_0005, 32'h4000_0006};
    check_status(words);

    // Random stalls on every channel, with read and write errors.
    ar_stall_pct  = 30;
    aw_stall_pct  = 40;
    w_stall_pct   = 30;
    sts_stall_pct = 50;
    rresp_err_pct = 2;
    bresp_err_pct = 5;
    send_config(config_a);
    send_pad(config_a, 16'h0c01, 1'b1);
    wait_status(2, 400000);
    words = '{32'h1000_0000, 32'h2300_0c01};
    check_status(words);
    check_drained();

    // A completion that waits behind a full queue goes ahead of later packets.
    rresp_err_pct = 0;
    bresp_err_pct = 0;
    sts_hold = 1'b1;
    send_pad(config_a, 16'h0c02, 1'b1);
    beats[0] = '0;
    beats[0][63:60] = 4'd9;
    for (int i = 0; i < 4; i++) begin
      send_packet(beats, 1, 0);
    end
    while (expect_address.size() != 0) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    fork
      send_packet(beats, 1, 0);
      begin
        repeat (100) @(negedge clk);
        sts_hold = 1'b0;
      end
    join
    wait_status(6, 4000);
    words = '{32'h3300_0000, 32'h3300_0000, 32'h3300_0000, 32'h3300_0000, 32'h2000_0c02, 32'h3300_0000};
    check_status(words);
    check_drained();
  endtask

  task automatic test_reset();
    logic [31:0] words [$];
    send_config(config_a);
    send_pad(config_a, 16'h5e7, 1'b1);
    while (beats_written < 200) begin
      @(negedge clk);
    end
    #(period_ns * 0.1);
    apply_reset(reset_cycles);
    ready_from = cycle + 8;
    expect_address.delete();
    expect_strobe.delete();
    expect_data.delete();
    expect_start.delete();
    status_words.delete();

    // A beat is offered in the first cycle after the reset ends.
    fork
      send_config(config_a);
      begin
        repeat (40) @(negedge clk);
        if (reads_total != 0 && (arvalid || awvalid || wvalid)) begin
          fail("frame traffic after reset without a pad command");
        end
      end
    join
    reads_total = 0;
    send_pad(config_a, 16'h5e8, 1'b1);
    wait_status(2, 200000);
    words = '{32'h1000_0000, 32'h2000_05e8};
    check_status(words);
    check_drained();
  endtask

  // MAIN
  int reset_cycles = 16;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    ready_from = 24;
    apply_reset(reset_cycles);
    repeat (2) @(negedge clk);
    case (test_name)
      "basic":     test_basic();
      "malformed": test_malformed();
      "stall":     test_stall();
      "reset":     test_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(negedge clk);
    $display("test %s: %0d cycles, %0d beats (%0d ahead of their address), %0d samples written, %0d rows, %0d fill beats, longest W streak %0d",
             test_name, cycle, beats_written, early_beats, samples_written, rows_sent, fill_beats, longest_streak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 2000000.0);
    $display("watchdog: test %s stopped at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
