// AXI4 frame memory of the bench, with the workload's timing and optional stress.
module zpad_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,           // the block has been reset once

  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import zpad_tb_log::*;
  import zpad_tb_frame::*;
  import zpad_tb_reference::*;

  // SETTINGS
  int read_delay_min = 40;
  int read_delay_max = 120;
  int write_delay_min = 20;
  int write_delay_max = 20;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_gap_percent = 0;
  bit aw_with_w = 1'b0;                  // awready only in a cycle with wvalid
  int slow_id = -1;                      // reads of this ID return late
  int slow_extra = 0;
  int rresp_error_percent = 0;
  int bresp_error_percent = 0;

  // Reads must hit a face interior of this configuration
  config_t read_config;
  bit      read_config_valid = 1'b0;

  // COUNTERS
  longint read_requests = 0;
  longint read_beats = 0;
  longint read_errors = 0;
  longint write_beats = 0;
  longint write_errors = 0;

  // OUTSTANDING TRANSFERS
  typedef struct {
    int     id;
    longint address;
    longint due;
  } read_t;

  typedef struct {
    longint address;
    int     length;
    int     beat;
  } burst_state_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobes;
    logic         last;
  } beat_t;

  typedef struct {
    longint due;
    logic [1:0] resp;
  } response_t;

  read_t        reads [$];
  burst_state_t bursts [$];
  beat_t        beats [$];               // write data whose address has not been taken
  response_t    responses [$];
  longint       last_due [4];

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int draw(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // A read beat must hold interior lines of a face. Its columns may reach one beat past the
  // interior, because a cache word that straddles the last interior beat is completed from the
  // next beat, whose guard samples the taps never use.
  function automatic void check_read_address(longint address);
    int plane;
    int face;
    int x;
    int y;
    int low;
    int high;
    if (!read_config_valid) begin
      return;
    end
    locate(read_config, address, plane, face, x, y);
    if (plane < 0) begin
      fail($sformatf("read of 0x%010h lies in no padded image", address));
      return;
    end
    low = plane_guard(read_config, plane);
    high = low + plane_size(read_config, plane);
    if (y < low || y >= high || x + 31 + 32 < low || x >= high + 32) begin
      fail($sformatf("read of 0x%010h (plane %0d face %0d x %0d y %0d) lies outside the interior",
                     address, plane, face, x, y));
    end
  endfunction

  function automatic void accept_read();
    read_t entry;
    if (arlen != 8'd0 || arsize != 3'd6 || arburst != 2'd1) begin
      fail($sformatf("read 0x%010h with arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize,
                     arburst));
    end
    if (araddr[5:0] != 6'd0) begin
      fail($sformatf("read address 0x%010h not a multiple of 64", araddr));
    end
    check_read_address(longint'(araddr));
    entry.id = int'(arid);
    entry.address = longint'(araddr);
    entry.due = cycle + draw(read_delay_min, read_delay_max) - 1;
    if (entry.id == slow_id) begin
      entry.due += slow_extra;
    end
    if (entry.due <= last_due[entry.id]) begin
      entry.due = last_due[entry.id] + 1;
    end
    last_due[entry.id] = entry.due;
    reads.push_back(entry);
    read_requests++;
  endfunction

  function automatic void accept_burst();
    burst_state_t entry;
    if (awid != 2'd0 || awsize != 3'd6 || awburst != 2'd1 || awlen > 8'd15) begin
      fail($sformatf("write 0x%010h with awid %0d awlen %0d awsize %0d awburst %0d", awaddr, awid,
                     awlen, awsize, awburst));
    end
    if (awaddr[5:0] != 6'd0) begin
      fail($sformatf("write address 0x%010h not a multiple of 64", awaddr));
    end
    if ({1'b0, awaddr[11:0]} + 13'(64 * (int'(awlen) + 1)) > 13'd4096) begin
      fail($sformatf("write burst 0x%010h of %0d beats crosses 4 KB", awaddr, awlen + 1));
    end
    entry.address = longint'(awaddr);
    entry.length = int'(awlen) + 1;
    entry.beat = 0;
    bursts.push_back(entry);
  endfunction

  // Write data may come ahead of its address, and a burst is answered once both its address
  // and its last beat have been taken.
  function automatic void store_beat(beat_t beat);
    response_t response;
    write_beat(bursts[0].address + 64 * bursts[0].beat, beat.data, beat.strobes);
    bursts[0].beat++;
    if (beat.last != (bursts[0].beat == bursts[0].length)) begin
      fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at 0x%010h", beat.last,
                     bursts[0].beat, bursts[0].length, bursts[0].address));
    end
    if (bursts[0].beat == bursts[0].length) begin
      response.due = cycle + draw(write_delay_min, write_delay_max) - 1;
      response.resp = chance(bresp_error_percent) ? 2'd2 : 2'd0;
      responses.push_back(response);
      void'(bursts.pop_front());
    end
  endfunction

  // Oldest due beat of each ID, one of them drawn
  function automatic int next_read();
    int candidates [$];
    bit seen [4];
    seen = '{default: 1'b0};
    foreach (reads[i]) begin
      if (!seen[reads[i].id]) begin
        seen[reads[i].id] = 1'b1;
        if (reads[i].due <= cycle) begin
          candidates.push_back(i);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // CHANNELS
  logic awready_offer;

  assign awready = awready_offer && (!aw_with_w || wvalid);

  always @(posedge clk) begin
    int index;
    if (!rst_n || !armed) begin
      reads.delete();
      bursts.delete();
      beats.delete();
      responses.delete();
      last_due <= '{default: 0};

      // Address and write data ready are offered through reset, and the block must take nothing.
      arready <= armed && chance(ar_ready_percent);
      awready_offer <= armed && chance(aw_ready_percent);
      wready <= armed && chance(w_ready_percent);
      rvalid <= 1'b0;
      rid <= 2'd0;
      rdata <= '0;
      rresp <= 2'd0;
      rlast <= 1'b0;
      bvalid <= 1'b0;
      bid <= 2'd0;
      bresp <= 2'd0;
    end else begin
      if (arvalid && arready) begin
        accept_read();
      end
      if (awvalid && awready) begin
        accept_burst();
      end
      if (wvalid && wready) begin
        beats.push_back('{wdata, wstrb, wlast});
        write_beats++;
      end
      while (bursts.size() > 0 && beats.size() > 0) begin
        store_beat(beats.pop_front());
      end

      // Read data
      if (rvalid && rready) begin
        read_beats++;
        if (rresp != 2'd0) begin
          read_errors++;
        end
      end
      if (!rvalid || rready) begin
        index = chance(r_gap_percent) ? -1 : next_read();
        if (index >= 0) begin
          rvalid <= 1'b1;
          rid <= 2'(reads[index].id);
          rdata <= read_beat(reads[index].address);
          rresp <= chance(rresp_error_percent) ? 2'd2 : 2'd0;
          rlast <= 1'b1;
          reads.delete(index);
        end else begin
          rvalid <= 1'b0;
        end
      end

      // Write responses
      if (bvalid && bready) begin
        if (bresp != 2'd0) begin
          write_errors++;
        end
      end
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle) begin
          bvalid <= 1'b1;
          bid <= 2'd0;
          bresp <= responses[0].resp;
          void'(responses.pop_front());
        end else begin
          bvalid <= 1'b0;
        end
      end

      arready <= chance(ar_ready_percent);
      awready_offer <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent);
    end
  end

endmodule
