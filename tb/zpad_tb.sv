// Self-checking top-level testbench of zpad_top, one run per +test plusarg.
module zpad_tb;

  import zpad_tb_log::*;
  import zpad_tb_frame::*;
  import zpad_tb_reference::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic armed = 1'b0;
  real  period_ns = 0.6734;
  localparam int RESET_CYCLES = 16;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6734;
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(negedge clk) begin
    cycle++;
  end

  // The bench judges nothing before the first reset has reached an edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // The block's own assertions are held off until the first reset has passed
  // its synchronizers, since a netlist may start from any state.
  initial begin
    $assertoff(0, dut);
    wait (armed);
    repeat (8) @(posedge clk);
    $asserton(0, dut);
  end

  // PORTS
  logic [1:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [1:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [1:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [63:0]  s_axis_cmd_tdata;
  logic         s_axis_cmd_tvalid;
  logic         s_axis_cmd_tready;
  logic         s_axis_cmd_tlast;
  logic [31:0]  m_axis_sts_tdata;
  logic         m_axis_sts_tvalid;
  logic         m_axis_sts_tready;
  logic         m_axis_sts_tlast;
  logic [39:0]  scan_out;

  // DESIGN
  zpad_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (40'd0),
    .scan_out          (scan_out),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .s_axis_cmd_tdata  (s_axis_cmd_tdata),
    .s_axis_cmd_tvalid (s_axis_cmd_tvalid),
    .s_axis_cmd_tready (s_axis_cmd_tready),
    .s_axis_cmd_tlast  (s_axis_cmd_tlast),
    .m_axis_sts_tdata  (m_axis_sts_tdata),
    .m_axis_sts_tvalid (m_axis_sts_tvalid),
    .m_axis_sts_tready (m_axis_sts_tready),
    .m_axis_sts_tlast  (m_axis_sts_tlast)
  );

  // BENCH COMPONENTS
  zpad_tb_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (armed),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  zpad_tb_writes writes (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (armed),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  zpad_tb_command command (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (armed),
    .tdata  (s_axis_cmd_tdata),
    .tvalid (s_axis_cmd_tvalid),
    .tlast  (s_axis_cmd_tlast),
    .tready (s_axis_cmd_tready)
  );

  zpad_tb_status status (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (armed),
    .tdata  (m_axis_sts_tdata),
    .tvalid (m_axis_sts_tvalid),
    .tlast  (m_axis_sts_tlast),
    .tready (m_axis_sts_tready)
  );

  zpad_tb_protocol protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .arid          (m_axi_arid),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arsize        (m_axi_arsize),
    .arburst       (m_axi_arburst),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .rready        (m_axi_rready),
    .awid          (m_axi_awid),
    .awaddr        (m_axi_awaddr),
    .awlen         (m_axi_awlen),
    .awsize        (m_axi_awsize),
    .awburst       (m_axi_awburst),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .wdata         (m_axi_wdata),
    .wstrb         (m_axi_wstrb),
    .wlast         (m_axi_wlast),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .bready        (m_axi_bready),
    .cmd_tready    (s_axis_cmd_tready),
    .sts_tdata     (m_axis_sts_tdata),
    .sts_tvalid    (m_axis_sts_tvalid),
    .sts_tlast     (m_axis_sts_tlast),
    .sts_tready    (m_axis_sts_tready)
  );

  // PACKETS
  typedef enum int {CONFIGURATION, PAD, DROPPED} kind_t;

  typedef struct {
    kind_t   kind;
    config_t settings;
    int      tag;
    int      reason;     // drop reason of a malformed packet
    bit      pad_like;   // first beat carries the pad opcode
  } packet_t;

  packet_t packets [$];
  config_t shadow;
  bit      shadow_valid = 1'b0;
  int      pads_started = 0;
  longint  read_errors_at_start = 0;
  longint  write_errors_at_start = 0;
  longint  read_beats_at_start = 0;
  longint  write_beats_at_start = 0;
  int      seen_finished = 0;
  longint  pad_samples [int];   // guard samples written by each finished pad, by tag

  function automatic void send_config(config_t c, int delay = 0);
    packet_t packet;
    packet.kind = config_is_valid(c) ? CONFIGURATION : DROPPED;
    packet.settings = c;
    packet.reason = 4;
    packet.pad_like = 1'b0;
    packets.push_back(packet);
    for (int beat = 0; beat < 10; beat++) begin
      command.push(config_beat(c, beat), beat == 9, packets.size() - 1, beat == 0, beat == 9,
                   beat == 0 ? delay : 0);
    end
  endfunction

  function automatic void send_pad(int tag, int delay = 0);
    packet_t packet;
    packet.kind = PAD;
    packet.tag = tag;
    packet.pad_like = 1'b1;
    packets.push_back(packet);
    command.push(pad_beat(tag), 1'b1, packets.size() - 1, 1'b1, 1'b1, delay);
  endfunction

  // A malformed packet: its beats as given, closed by the first beat with tlast
  function automatic void send_malformed(logic [63:0] data [$], logic last [$], int reason);
    packet_t packet;
    int closing;
    packet.kind = DROPPED;
    packet.reason = reason;
    packet.pad_like = data[0][63:60] == 4'd2;
    packets.push_back(packet);
    closing = data.size() - 1;
    foreach (last[i]) begin
      if (last[i] && i < closing) begin
        closing = i;
      end
    end
    foreach (data[i]) begin
      command.push(data[i], last[i], packets.size() - 1, i == 0, i == closing);
    end
  endfunction

  // EXPECTED EVENTS
  always @(posedge clk) begin
    packet_t packet;
    if (rst_n && armed && command.accepted) begin
      packet = packets[command.accepted_beat.packet];
      if (command.accepted_beat.opens && packet.pad_like && writes.running) begin
        fail("pad command accepted while an earlier pad command was running");
      end
      if (command.accepted_beat.closes) begin
        case (packet.kind)
          CONFIGURATION: begin
            shadow = packet.settings;
            shadow_valid = 1'b1;
            status.expect_word(32'h1000_0000, command.accepted_cycle);
          end
          DROPPED: begin
            status.expect_word({4'd3, 4'(packet.reason), 24'd0}, command.accepted_cycle);
          end
          default: begin
            if (!shadow_valid) begin
              status.expect_word({4'd4, 12'd0, 16'(packet.tag)}, command.accepted_cycle);
            end else begin
              writes.start_pad(shadow, packet.tag);
              memory.read_config = shadow;
              memory.read_config_valid = 1'b1;
              read_errors_at_start = memory.read_errors;
              write_errors_at_start = memory.write_errors;
              read_beats_at_start = memory.read_beats;
              write_beats_at_start = memory.write_beats;
              pads_started++;
            end
          end
        endcase
      end
    end
    if (error_count > error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $error("bench checks failed");
      $finish;
    end
  end

  // Sampled at the falling edge, after the memory has counted the last response.
  always @(negedge clk) begin
    if (writes.finished_count != seen_finished) begin
      seen_finished = writes.finished_count;
      pad_samples[writes.finished_tag] = writes.samples;
      status.expect_word({4'd2, 2'd0, memory.write_errors != write_errors_at_start,
                          memory.read_errors != read_errors_at_start, 8'd0,
                          16'(writes.finished_tag)}, writes.finished_cycle);
    end
  end

  // PAD ORDER
  // Sampled at the falling edge, where both handshakes of the next edge are known. With
  // pad_order set and the status stream always ready, a pad command's first beat must stay on
  // the bus until the edge at which the pad before it sends its completion word, and may be
  // taken at that edge.
  bit     pad_order = 1'b0;
  int     word_due = -1;          // a pad taken whose completion word has not been sent
  longint edges = 0;
  longint offered_edge [int];     // by tag
  longint taken_edge [int];
  int     held_cycles [int];
  int     completions [$];        // tags of the completion words, in the order sent

  always @(negedge clk) begin
    packet_t packet;
    edges++;
    if (rst_n && armed && m_axis_sts_tvalid && m_axis_sts_tready
        && m_axis_sts_tdata[31:28] == 4'd2) begin
      completions.push_back(int'(m_axis_sts_tdata[15:0]));
      if (int'(m_axis_sts_tdata[15:0]) == word_due) begin
        word_due = -1;
      end
    end
    if (rst_n && armed && pad_order && s_axis_cmd_tvalid && command.current.opens) begin
      packet = packets[command.current.packet];
      if (packet.kind == PAD) begin
        if (!offered_edge.exists(packet.tag)) begin
          offered_edge[packet.tag] = edges;
          held_cycles[packet.tag] = 0;
        end
        if (!s_axis_cmd_tready) begin
          held_cycles[packet.tag]++;
        end else begin
          if (word_due >= 0) begin
            fail($sformatf("pad command 0x%04h taken before pad 0x%04h sent its completion word",
                           packet.tag, word_due));
          end
          taken_edge[packet.tag] = edges;
          word_due = packet.tag;
        end
      end
    end
  end

  // STATUS OVERLAP
  // Sampled at the rising edge, so that both stamps count in the cycles of the handshakes: a
  // closing beat by the edge at which it was taken, a status word by the edge at which it left.
  bit     overlap_watch = 1'b0;
  longint closed_stamps [$];
  longint status_stamps [$];
  int     words_before_completion = -1;

  always @(posedge clk) begin
    if (rst_n && armed && overlap_watch) begin
      if (command.accepted && command.accepted_beat.closes) begin
        closed_stamps.push_back(command.accepted_cycle);
      end
      if (m_axis_sts_tvalid && m_axis_sts_tready) begin
        if (m_axis_sts_tdata[31:28] == 4'd2) begin
          words_before_completion = status_stamps.size();
        end
        status_stamps.push_back(cycle);
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every packet has been taken, no pad runs and every status word has been matched
  task automatic wait_settled(int limit, string what);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(command.idle() && !writes.running && status.settled() && !command.accepted)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish within %0d cycles (%0d status words due, pad running %0d)",
                       what, limit, status.expected.size(), writes.running));
        return;
      end
    end
  endtask

  // rst_n alone at its minimum length, with the bench's own state cleared. The packet of c is
  // offered from the last edge of reset on, with arready, awready and wready high, so that the
  // first cycle after rst_n rises holds a command beat. A beat that the block lost or took twice
  // shows as a dropped packet in the status stream.
  task automatic pulse_reset(config_t c);
    longint taken_before;
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    command.flush();
    status.flush();
    shadow_valid = 1'b0;
    memory.read_config_valid = 1'b0;
    memory.ar_ready_percent = 100;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    send_config(c);
    command.offer_in_reset = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    command.offer_in_reset = 1'b0;

    // Nothing moves until the block has left reset and taken the waiting beat.
    taken_before = command.accepted_count;
    waited = 0;
    while (command.accepted_count == taken_before) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axis_sts_tvalid) begin
        fail("a request or status word before the first command beat after reset was taken");
      end
      if (waited == RESET_CYCLES) begin
        fail($sformatf("the command beat offered at reset was not taken within %0d cycles",
                       RESET_CYCLES));
        return;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic config_t small_config(int unsigned seed, longint base0);
    config_t c;
    longint base [3];
    c = workload_config();
    base = '{base0, base0 + 64'h4_0000, base0 + 64'h6_0000};
    set_layout(c, 64, 32, base);
    if (seed != 0) begin
      random_adjacency(c, seed);
    end
    return c;
  endfunction

  task automatic full_pad(config_t c, int tag, int limit, string what);
    send_config(c);
    send_pad(tag);
    wait_settled(limit, what);
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  // RUNS
  task automatic run_workload();
    config_t c;
    longint cycles;
    c = workload_config();
    full_pad(c, 1, 60000, "workload pad");
    cycles = writes.finished_cycle - command.first_beat_cycle;
    $display("FIGURE pad_cycles %0d", cycles);
    $display("FIGURE pad_samples %0d", writes.samples);
    if (writes.samples != guard_samples(c)) begin
      fail($sformatf("%0d guard samples written, %0d due", writes.samples, guard_samples(c)));
    end
  endtask

  // POWER VIRUS
  // Bounds of the virus rates, each 5% below what the RTL reaches. Reads answered one cycle
  // later move these rates by up to 3%, so a tighter bound would fail on a pipeline change
  // rather than on a weaker virus.
  localparam int  VIRUS_CYCLE_LIMIT      = 50000;
  localparam real VIRUS_MIN_SAMPLES      = 5.68;
  localparam real VIRUS_MIN_R_BEATS      = 0.541;
  localparam real VIRUS_MIN_W_BEATS      = 0.207;
  localparam real VIRUS_MIN_BANK_READS   = 5.83;
  localparam real VIRUS_MIN_BANK_WRITES  = 3.25;
  localparam real VIRUS_MIN_GATES_OPEN   = 22.8;

  // Luma N 160 and G 32. Every top and bottom edge meets its neighbor's right edge, reversed, and
  // every side edge meets its neighbor's bottom edge, so each step along a tile row moves the
  // source window by up to one line and the lane reads a new word in one bank at almost every
  // sample.
  function automatic config_t virus_config();
    config_t c;
    longint base [3];
    c = workload_config();
    base = '{64'h00_0000_0000, 64'h00_0010_0000, 64'h00_0020_0000};
    set_layout(c, 160, 32, base);
    for (int f = 0; f < 6; f++) begin
      set_entry(c, f, 0, c.neighbor[4 * f], 1, 1'b1);
      set_entry(c, f, 1, c.neighbor[4 * f + 1], 2, 1'b0);
      set_entry(c, f, 2, c.neighbor[4 * f + 2], 1, 1'b1);
      set_entry(c, f, 3, c.neighbor[4 * f + 3], 2, 1'b0);
    end
    return c;
  endfunction

  // A second legal configuration that differs from the first in most bits, so that the staging
  // registers toggle with every packet
  function automatic config_t virus_other_config();
    config_t c;
    longint base [3];
    c = workload_config();
    base = '{64'h7F_FFFF_0000, 64'h55_5555_5540, 64'h2A_AAAA_AA80};
    set_layout(c, 1888, 96, base);
    random_adjacency(c, 32'hA5A5);
    return c;
  endfunction

  function automatic void virus_check(string what, real value, real bound);
    if (value < bound) begin
      fail($sformatf("virus %s %0.4f below its bound %0.4f", what, value, bound));
    end
  endfunction

  // The highest activity that the function reaches: random full-swing samples, reads answered
  // in the next cycle, no back-pressure anywhere, and configuration packets through the whole pad
  // command. +read_delay_min and +read_delay_max give a weaker virus, which must fail.
  task automatic run_virus();
    config_t c;
    config_t other;
    longint  commands_at_start;
    longint  command_beats;
    longint  bank_reads;
    int      third_column_tiles;
    int      packets;
    real     cycles;
    real     samples;
    real     r_beats;
    real     w_beats;
    real     reads;
    real     writes_to_banks;
    real     gates_open;
    c = virus_config();
    other = virus_other_config();
    memory.read_delay_min = 1;
    memory.read_delay_max = 1;
    memory.write_delay_min = 1;
    memory.write_delay_max = 1;
    void'($value$plusargs("read_delay_min=%d", memory.read_delay_min));
    void'($value$plusargs("read_delay_max=%d", memory.read_delay_max));
    send_config(c);
    send_pad(2);

    // Configuration stream
    while (!writes.running) begin
      @(posedge clk);
    end
    commands_at_start = command.accepted_count;
    packets = 0;
    while (writes.running) begin
      if (command.beats.size() < 20) begin
        send_config(packets % 2 == 0 ? other : c);
        packets++;
      end
      @(posedge clk);
    end
    command_beats = command.accepted_count - commands_at_start;
    cycles = real'(writes.finished_cycle - writes.started_cycle);
    wait_settled(60000, "virus pad");

    // Rates
    cache_traffic(c, bank_reads, third_column_tiles);
    if (third_column_tiles != 0) begin
      fail($sformatf("%0d virus tiles need a third beat column, so a beat is not six bank writes",
                     third_column_tiles));
    end
    samples = real'(writes.samples) / cycles;
    r_beats = real'(memory.read_beats - read_beats_at_start) / cycles;
    w_beats = real'(memory.write_beats - write_beats_at_start) / cycles;
    reads = real'(bank_reads) / cycles;
    writes_to_banks = 6.0 * r_beats;

    // Clock gates open, a lower bound: each lane's two pipeline gates once a sample, five fill
    // gates a read beat (broadcast, tail, three words), one word gate a bank read, four row gates
    // a tile row, one map gate a tile, three W gates a write beat and one a command beat.
    gates_open = 2.0 * samples + 5.0 * r_beats + reads + samples / 4.0 + samples / 256.0
               + 3.0 * w_beats + real'(command_beats) / cycles;

    figure("virus_cycles", cycles);
    figure("virus_samples_per_cycle", samples);
    figure("virus_r_beats_per_cycle", r_beats);
    figure("virus_w_beats_per_cycle", w_beats);
    figure("virus_bank_reads_per_cycle", reads);
    figure("virus_bank_writes_per_cycle", writes_to_banks);
    figure("virus_clock_gates_open", gates_open);
    if (cycles >= real'(VIRUS_CYCLE_LIMIT)) begin
      fail($sformatf("virus pad took %0.0f cycles, the limit is %0d", cycles, VIRUS_CYCLE_LIMIT));
    end
    virus_check("samples a cycle", samples, VIRUS_MIN_SAMPLES);
    virus_check("R beats a cycle", r_beats, VIRUS_MIN_R_BEATS);
    virus_check("W beats a cycle", w_beats, VIRUS_MIN_W_BEATS);
    virus_check("bank reads a cycle", reads, VIRUS_MIN_BANK_READS);
    virus_check("bank writes a cycle", writes_to_banks, VIRUS_MIN_BANK_WRITES);
    virus_check("clock gates open", gates_open, VIRUS_MIN_GATES_OPEN);
  endtask

  typedef enum int {READ_ADDRESS, READ_BEAT, WRITE_ADDRESS, LAST_WRITE_BEAT, STATUS_WORD} probe_t;

  function automatic logic probe(probe_t which);
    case (which)
      READ_ADDRESS:    return m_axi_arvalid;
      READ_BEAT:       return m_axi_rvalid;
      WRITE_ADDRESS:   return m_axi_awvalid;
      LAST_WRITE_BEAT: return m_axi_wvalid && m_axi_wready && m_axi_wlast;
      default:         return m_axis_sts_tvalid;
    endcase
  endfunction

  task automatic wait_for(probe_t which, int limit);
    int waited;
    waited = 0;
    @(posedge clk);
    while (probe(which) !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no %s within %0d cycles", which.name(), limit));
        return;
      end
    end
  endtask

  // N = 1216 and G = 64. Every edge of face 0 meets the bottom edge of its neighbor, so the first
  // tile rows read source lines from 1024 up. At this size the depth of the overhang 115 lands
  // within one LSB of a rounding step, which shows a product that is short by one.
  function automatic config_t large_config();
    config_t c;
    longint base [3];
    c = workload_config();
    base = '{64'h00_0000_0000, 64'h00_0200_0000, 64'h00_0280_0000};
    set_layout(c, 1216, 64, base);
    for (int side = 0; side < 4; side++) begin
      c.shared_edge[side] = 2;
    end
    return c;
  endfunction

  localparam int LARGE_SAMPLES = 16 * 1344;   // first tile row of face 0

  task automatic run_reset();
    config_t c;
    logic mid_burst;
    longint taken_before;
    int waited;
    c = small_config(0, 64'h0);

    // Mid-traffic, on a large face with read addresses held back
    memory.ar_ready_percent = 50;
    send_config(large_config());
    send_pad(11);
    waited = 0;
    while (writes.samples < LARGE_SAMPLES && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!writes.running || writes.samples < LARGE_SAMPLES) begin
      fail($sformatf("%0d guard samples written before the mid-traffic reset, %0d due",
                     writes.samples, LARGE_SAMPLES));
    end
    pulse_reset(c);

    // While a read address waits for arready
    memory.ar_ready_percent = 0;
    send_pad(12);
    wait_for(READ_ADDRESS, 2000);
    pulse_reset(c);

    // While a write address waits for awready
    memory.aw_ready_percent = 0;
    send_pad(13);
    wait_for(WRITE_ADDRESS, 4000);
    pulse_reset(c);

    // Inside a write burst
    send_pad(14);
    mid_burst = 1'b0;
    while (!mid_burst) begin
      @(posedge clk);
      mid_burst = m_axi_wvalid && m_axi_wready && !m_axi_wlast;
    end
    pulse_reset(c);

    // While a write response is due
    send_pad(15);
    wait_for(LAST_WRITE_BEAT, 4000);
    pulse_reset(c);

    // While an R beat is offered
    send_pad(16);
    wait_for(READ_BEAT, 2000);
    pulse_reset(c);

    // Inside a command packet
    wait_settled(200, "configuration after reset");
    taken_before = command.accepted_count;
    send_config(c);
    while (command.accepted_count < taken_before + 3) begin
      @(posedge clk);
    end
    pulse_reset(c);

    // While a status word waits for tready, then a whole pad
    status.hold = 1'b1;
    send_malformed('{64'h7000_0000_0000_0000}, '{1'b1}, 3);
    wait_for(STATUS_WORD, 200);
    pulse_reset(c);
    status.hold = 1'b0;
    send_pad(17);
    wait_settled(40000, "pad after the resets");
    if (writes.samples != guard_samples(c)) begin
      fail($sformatf("%0d guard samples written after reset, %0d due", writes.samples,
                     guard_samples(c)));
    end
  endtask

  task automatic run_random_start();
    config_t c;
    c = small_config(32'd5, 64'h0);
    pulse_reset(c);
    send_pad(21);
    wait_settled(40000, "pad from a random start");
    if (writes.samples != guard_samples(c)) begin
      fail($sformatf("%0d guard samples written, %0d due", writes.samples, guard_samples(c)));
    end
  endtask

  task automatic run_axi_errors();
    config_t c;
    c = small_config(32'd9, 64'h0);
    memory.rresp_error_percent = 3;
    full_pad(c, 31, 40000, "pad with read errors");
    if (memory.read_errors == 0) begin
      fail("no read error was injected");
    end
    memory.rresp_error_percent = 0;
    memory.bresp_error_percent = 5;
    send_pad(32);
    wait_settled(40000, "pad with write errors");
    if (memory.write_errors == 0) begin
      fail("no write error was injected");
    end
  endtask

  task automatic run_backpressure();
    config_t c;
    c = small_config(32'd13, 64'h0);
    memory.ar_ready_percent = 60;
    memory.aw_ready_percent = 50;
    memory.w_ready_percent = 70;
    memory.r_gap_percent = 30;
    memory.read_delay_min = 10;
    memory.read_delay_max = 300;
    memory.write_delay_min = 2;
    memory.write_delay_max = 150;
    status.ready_percent = 30;
    command.gap_percent = 50;
    full_pad(c, 41, 120000, "pad under back-pressure");

    // Then every channel ready again, with one slice's reads held back
    memory.ar_ready_percent = 100;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    memory.r_gap_percent = 0;
    memory.read_delay_min = 40;
    memory.read_delay_max = 120;
    memory.write_delay_min = 20;
    memory.write_delay_max = 20;
    status.ready_percent = 100;
    command.gap_percent = 0;
    run_slow_id();
  endtask

  task automatic run_commands();
    config_t a;
    config_t b;
    config_t cut;
    config_t bad;
    logic [63:0] data [$];
    logic        last [$];
    a = small_config(0, 64'h0);
    b = small_config(32'd21, 64'h10_0000);

    // Before any configuration, and after malformed ones only
    send_pad(51);
    status.hold = 1'b1;
    data = '{config_beat(a, 0), config_beat(a, 1), config_beat(a, 2), config_beat(a, 3)};
    last = '{1'b0, 1'b0, 1'b0, 1'b1};
    send_malformed(data, last, 1);
    data = '{pad_beat(52), pad_beat(53)};
    last = '{1'b0, 1'b1};
    send_malformed(data, last, 2);
    data = '{64'hF000_0000_0000_0001, 64'h0, 64'h0};
    last = '{1'b0, 1'b0, 1'b1};
    send_malformed(data, last, 3);
    bad = a;
    bad.face_size = 100;
    send_config(bad);
    bad = a;
    bad.guard = 64;
    send_config(bad);
    bad = a;
    bad.neighbor[9] = 2;
    send_config(bad);
    bad = a;
    bad.base[1] = a.base[1] + 32;
    send_config(bad);
    bad = a;
    bad.pitch[2] = 64;
    send_config(bad);

    // A long configuration swallows the pad command that follows it up to tlast
    data.delete();
    last.delete();
    for (int beat = 0; beat < 10; beat++) begin
      data.push_back(config_beat(a, beat));
      last.push_back(1'b0);
    end
    data.push_back(pad_beat(54));
    last.push_back(1'b1);
    send_malformed(data, last, 2);
    send_pad(55);

    // Status back-pressure: the queue fills and the input stalls, and nothing is lost
    wait_cycles(400);
    status.hold = 1'b0;
    wait_settled(2000, "malformed packets");

    // A configuration during a pad and a short packet after it: the next pad uses b
    send_config(a);
    send_pad(56);
    send_config(b);
    cut = small_config(32'd33, 64'h20_0000);
    cut.face_size = 128;
    data = '{config_beat(cut, 0), config_beat(cut, 1), config_beat(cut, 2), config_beat(cut, 3),
             config_beat(cut, 4), config_beat(cut, 5)};
    last = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    send_malformed(data, last, 1);
    send_pad(57);

    // The second pad finishes while a word waits behind held status. Packets that close well
    // after it must leave after its completion word, the queue fills, and the command input
    // holds the last beat that would overfill it.
    while (!(writes.running && writes.tag == 57)) begin
      @(posedge clk);
    end
    status.hold = 1'b1;
    send_malformed('{64'h7000_0000_0000_0000}, '{1'b1}, 3);
    while (writes.running) begin
      @(posedge clk);
    end
    wait_cycles(40);
    for (int packet = 0; packet < 3; packet++) begin
      send_malformed('{64'h7000_0000_0000_0000}, '{1'b1}, 3);
    end
    wait_cycles(200);
    if (command.idle()) begin
      fail("a packet was taken while the status queue was full");
    end
    status.hold = 1'b0;
    wait_settled(80000, "pads with a configuration change");
    if (writes.active.base[0] != b.base[0]) begin
      fail("the second pad did not use the configuration taken during the first");
    end
  endtask

  task automatic run_corners();
    config_t c;
    c = small_config(0, 64'h0);
    for (int e = 0; e < 24; e++) begin
      c.flip[e] = 1'b1;
    end
    full_pad(c, 61, 40000, "corner pad with every edge flipped");
    full_pad(small_config(32'd101, 64'h0), 62, 40000, "corner pad with a random table");
    full_pad(small_config(32'd202, 64'h40_0000), 63, 40000, "corner pad with a second random table");
    run_clamp();
  endtask

  task automatic run_clamp();
    config_t c;
    c = workload_config();
    marker_enable = 1'b1;
    set_markers(c.face_size, c.guard, c.base, c.stride, c.pitch);
    full_pad(c, 71, 60000, "pad over marked guard samples");
  endtask

  // Faces 0 and 5 have the same table, so the first Cr tiles project onto the same source
  // groups as the last Cb tiles, at the same face, line and x0. Edge 0 of each neighbor keeps
  // the footprints of neighboring runs in one window. At N = 128 a chroma face has 12 runs, so
  // run k of Cb face 5 and run k of Cr face 0 lie a multiple of four runs apart and tend to go
  // to the same slice.
  function automatic config_t stale_config(int face_size, longint base0);
    config_t c;
    longint base [3];
    c = workload_config();
    base = '{base0, base0 + 64'h10_0000, base0 + 64'h20_0000};
    set_layout(c, face_size, 32, base);
    random_adjacency(c, 32'd7);
    for (int side = 0; side < 4; side++) begin
      set_entry(c, 0, side, side + 1, 0, 1'b0);
      set_entry(c, 5, side, side + 1, 0, 1'b0);
    end
    return c;
  endfunction

  task automatic run_stale();
    full_pad(stale_config(128, 64'h0), 81, 60000, "first frame");
    clear(64'd99);
    full_pad(stale_config(64, 64'h80_0000), 82, 40000, "second frame");
  endtask

  function automatic void send_bad_table(config_t c);
    if (config_is_valid(c)) begin
      fail("a table meant to break the adjacency rules passes them");
    end
    send_config(c);
  endfunction

  // Random tables that no cube has but the rules accept, and for each face one table that
  // breaks each rule, which must leave the last good table in use
  task automatic run_tables();
    config_t good;
    config_t other;
    config_t bad;
    int side;
    good = workload_config();
    random_adjacency(good, 32'd77);
    full_pad(good, 101, 60000, "pad with a random table");

    other = workload_config();
    random_adjacency(other, 32'd78);
    for (int f = 0; f < 6; f++) begin
      side = f % 4;
      bad = other;
      bad.neighbor[4 * f + side] = 6 + f % 2;
      send_bad_table(bad);
      bad = other;
      bad.neighbor[4 * f + (side + 1) % 4] = f;
      send_bad_table(bad);
      bad = other;
      bad.neighbor[4 * f + (side + 2) % 4] = bad.neighbor[4 * f + (side + 3) % 4];
      send_bad_table(bad);
    end
    send_pad(102);
    wait_settled(60000, "pad after the dropped tables");

    full_pad(small_config(32'd79, 64'h80_0000), 103, 40000, "pad with a third random table");
  endtask

  // The memory raises awready only in a cycle with wvalid, as an AXI4 slave may, so the pad
  // finishes only if write data is offered ahead of its address.
  task automatic run_aw_after_w();
    config_t c;
    c = workload_config();
    memory.aw_with_w = 1'b1;
    full_pad(c, 111, 60000, "pad with awready only beside wvalid");
    if (writes.samples != guard_samples(c)) begin
      fail($sformatf("%0d guard samples written, %0d due", writes.samples, guard_samples(c)));
    end
    if (completions.size() != 1) begin
      fail($sformatf("%0d completion words sent, 1 due", completions.size()));
    end
  endtask

  // One pair of the pad_pair run, after both pads have settled. The second pad's first beat was
  // offered offset cycles after the first pad was taken (any number when offset is 0) and was
  // held while the first ran.
  function automatic void check_pair(int first, int second, int offset);
    if (!taken_edge.exists(first) || !taken_edge.exists(second)) begin
      fail($sformatf("pads 0x%04h and 0x%04h were not both taken", first, second));
      return;
    end
    if (offset != 0 && offered_edge[second] != taken_edge[first] + offset) begin
      fail($sformatf("pad 0x%04h offered %0d cycles after pad 0x%04h was taken, %0d meant", second,
                     offered_edge[second] - taken_edge[first], first, offset));
    end
    if (held_cycles[second] == 0) begin
      fail($sformatf("pad 0x%04h was never held behind pad 0x%04h", second, first));
    end
    $display("pad 0x%04h held %0d cycles behind pad 0x%04h", second, held_cycles[second], first);
  endfunction

  // Two pad commands back to back, three ways. The second is held until the first has sent
  // its completion word, every pad writes the whole frame, and the words come in command order.
  task automatic run_pad_pair();
    config_t c;
    int      order [$];
    c = small_config(0, 64'h0);
    pad_order = 1'b1;

    // Second offered in the cycle after the first is taken
    send_config(c);
    send_pad(16'hf201);
    send_pad(16'hf202);
    wait_settled(60000, "first pair");
    check_pair(16'hf201, 16'hf202, 1);

    // Second offered one cycle later
    send_pad(16'hf203);
    send_pad(16'hf204, 1);
    wait_settled(60000, "second pair");
    check_pair(16'hf203, 16'hf204, 2);

    // First offered once an earlier pad runs, a packet of an unknown opcode between the two
    send_pad(16'hf205);
    send_pad(16'hf206, 16);
    send_malformed('{64'h7000_0000_0000_0000}, '{1'b1}, 3);
    send_pad(16'hf207);
    wait_settled(90000, "pair behind a running pad");
    check_pair(16'hf205, 16'hf206, 17);
    check_pair(16'hf206, 16'hf207, 0);

    order = '{16'hf201, 16'hf202, 16'hf203, 16'hf204, 16'hf205, 16'hf206, 16'hf207};
    foreach (order[i]) begin
      if (!pad_samples.exists(order[i])) begin
        fail($sformatf("pad 0x%04h never finished its writes", order[i]));
      end else if (pad_samples[order[i]] != guard_samples(c)) begin
        fail($sformatf("pad 0x%04h wrote %0d guard samples, %0d due", order[i],
                       pad_samples[order[i]], guard_samples(c)));
      end
    end
    if (completions != order) begin
      fail($sformatf("completion words for pads %p, %p due", completions, order));
    end
  endtask

  // A pad command that finishes inside a stream of the packets that the interface takes during a
  // pad. The stream starts offset cycles after the pad's last write data beat, whose response
  // follows 20 cycles later. Around the finish its packets close at most four cycles apart, so
  // over six offsets some packet closes in the cycle after the pad finishes, with no status word
  // leaving in that cycle.
  localparam int OVERLAP_OFFSETS    = 6;
  localparam int OVERLAP_PAD_LIMIT  = 60000;
  localparam int OVERLAP_HELD_LIMIT = 32;

  int overlap_hits = 0;

  // Every packet and the completion word reported, the command input never stuck, and the
  // completion word placed among the packets' words as the interface note allows
  task automatic overlap_settle(int tag, output bit stuck);
    longint finish;
    int     waited;
    int     held;
    int     closed_before;
    int     closed_after;
    bit     overlapped;
    bit     word_left;
    string  closes;
    string  note;
    stuck = 1'b0;
    waited = 0;
    held = 0;
    @(posedge clk);
    while (!(command.idle() && !writes.running && status.settled() && !command.accepted)) begin
      held = (s_axis_cmd_tvalid && !s_axis_cmd_tready) ? held + 1 : 0;
      if (held == OVERLAP_HELD_LIMIT) begin
        fail($sformatf("command input held a beat %0d cycles behind pad %0d, status stream ready",
                       held, tag));
        stuck = 1'b1;
        return;
      end
      if (waited == OVERLAP_PAD_LIMIT) begin
        fail($sformatf("pad %0d and its packets did not finish within %0d cycles (%0d words due)",
                       tag, OVERLAP_PAD_LIMIT, status.expected.size()));
        stuck = 1'b1;
        return;
      end
      @(posedge clk);
      waited++;
    end
    overlap_watch = 1'b0;

    // A pad finishes two cycles after its last write response
    finish = writes.finished_cycle + 2;
    closed_before = 0;
    closed_after = 0;
    overlapped = 1'b0;
    closes = "";
    foreach (closed_stamps[i]) begin
      closes = $sformatf("%s %0d", closes, closed_stamps[i] - writes.finished_cycle);
      if (closed_stamps[i] <= finish) begin
        closed_before++;
      end else if (closed_stamps[i] > finish + 1) begin
        closed_after++;
      end else begin
        overlapped = 1'b1;
      end
    end
    if (status_stamps.size() != closed_stamps.size() + 1) begin
      fail($sformatf("%0d status words around pad %0d for %0d packets and its completion",
                     status_stamps.size(), tag, closed_stamps.size()));
    end
    if (words_before_completion < closed_before
        || words_before_completion > closed_stamps.size() - closed_after) begin
      fail($sformatf("pad %0d's completion word left after %0d packet words, %0d to %0d due", tag,
                     words_before_completion, closed_before, closed_stamps.size() - closed_after));
    end
    word_left = 1'b0;
    foreach (status_stamps[i]) begin
      word_left |= status_stamps[i] == finish + 1;
    end
    note = "";
    if (overlapped) begin
      note = ", one in the cycle after the finish";
    end
    if (overlapped && !word_left) begin
      overlap_hits++;
    end
    $display("pad %0d: packets closed at%s from its last write response, completion after %0d%s",
             tag, closes, words_before_completion, note);
  endtask

  task automatic run_status_overlap();
    config_t     near;
    config_t     far;
    config_t     first;
    config_t     second;
    logic [63:0] short_data [$];
    logic        short_last [$];
    int          tag;
    int          waited;
    bit          stuck;
    near = small_config(0, 64'h0);
    far = small_config(0, 64'h10_0000);
    send_config(near);
    wait_settled(200, "first configuration");

    for (int offset = 0; offset < OVERLAP_OFFSETS; offset++) begin
      tag = 120 + offset;
      send_pad(tag);

      // Last write data beat of the pad
      waited = 0;
      @(negedge clk);
      while (!(writes.running && writes.tag == tag && writes.samples == guard_samples(near))) begin
        if (waited == OVERLAP_PAD_LIMIT) begin
          fail($sformatf("pad %0d did not write its guard samples within %0d cycles", tag,
                         OVERLAP_PAD_LIMIT));
          return;
        end
        @(negedge clk);
        waited++;
      end

      // Configurations, unknown opcodes and short configurations back to back. Each pad takes
      // the configuration that closed the stream before it.
      closed_stamps.delete();
      status_stamps.delete();
      words_before_completion = -1;
      overlap_watch = 1'b1;
      first = offset % 2 == 0 ? near : far;
      second = offset % 2 == 0 ? far : near;
      short_data = '{config_beat(first, 0), config_beat(first, 1), config_beat(first, 2)};
      short_last = '{1'b0, 1'b0, 1'b1};
      send_config(first, offset);
      for (int pair = 0; pair < 2; pair++) begin
        send_malformed('{64'h7000_0000_0000_0000}, '{1'b1}, 3);
        send_malformed(short_data, short_last, 1);
      end
      send_config(second);
      send_malformed('{64'h7000_0000_0000_0000}, '{1'b1}, 3);
      overlap_settle(tag, stuck);
      if (stuck) begin
        return;
      end
    end

    // The command input still takes a packet after the last pad
    send_config(near);
    wait_settled(200, "configuration after the sweep");

    $display("status_overlap: %0d of %0d pads had a packet close in the cycle after they finished",
             overlap_hits, OVERLAP_OFFSETS);
    if (overlap_hits == 0) begin
      fail("no packet closed in the cycle after a pad finished");
    end
  endtask

  task automatic run_slow_id();
    memory.slow_id = 1;
    memory.slow_extra = 400;
    full_pad(small_config(32'd17, 64'h0), 91, 60000, "pad with slice 1's reads held back");
  endtask

  task automatic run_xcheck();
    send_config(small_config(0, 64'h0));
    send_pad(1);
    wait_cycles(400);
  endtask

  // MAIN
  string test;
  bit    random_start;
  int    watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    random_start = test == "random_start";
    watchdog_cycles = 400000;

    // A random start runs a while with rst_n high before the first reset.
    if (random_start) begin
      rst_n = 1'b1;
      wait_cycles(24);
    end else begin
      wait_cycles(RESET_CYCLES);
      @(negedge clk);
      rst_n = 1'b1;
    end
    wait_cycles(2);

    case (test)
      "workload":     run_workload();
      "virus":        run_virus();
      "reset":        run_reset();
      "random_start": run_random_start();
      "axi_errors":   run_axi_errors();
      "backpressure": run_backpressure();
      "commands":     run_commands();
      "corners":      run_corners();
      "stale":        run_stale();
      "tables":       run_tables();
      "aw_after_w":   run_aw_after_w();
      "pad_pair": begin
        run_pad_pair();
        run_status_overlap();
      end
      "xcheck":       run_xcheck();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(40);
    if (test != "xcheck" && !status.settled()) begin
      fail($sformatf("%0d status words due and %0d unmatched at the end", status.expected.size(),
                     status.received.size()));
    end
    $display("run %s: %0d cycles, %0d pads, %0d reads, %0d write beats, %0d status words", test,
             cycle, pads_started, memory.read_requests, memory.write_beats, status.words);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
      $error("bench checks failed");
    end
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $error("bench watchdog");
      $finish;
    end
  end

endmodule
