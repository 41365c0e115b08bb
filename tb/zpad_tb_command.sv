// Drives command packets into the block's AXI4-Stream input, with optional gaps between beats.
module zpad_tb_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  import zpad_tb_log::*;

  typedef struct {
    logic [63:0] data;
    logic        last;
    int          packet;   // index into the bench's packet list
    bit          opens;
    bit          closes;   // the beat that completes the packet, as the block must see it
    int          delay;    // idle cycles before the beat is offered
  } beat_t;

  int    gap_percent = 0;
  bit    offer_in_reset = 1'b0;  // the first queued beat is offered before rst_n rises
  beat_t beats [$];
  beat_t current;
  int    idle_cycles = 0;

  // Handshake of the last edge, for the bench's sequence
  bit          accepted = 1'b0;
  beat_t       accepted_beat;
  longint      accepted_cycle = 0;
  longint      first_beat_cycle = -1;
  longint      accepted_count = 0;

  function automatic void push(logic [63:0] data, logic last, int packet, bit opens, bit closes,
                              int delay = 0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.packet = packet;
    beat.opens = opens;
    beat.closes = closes;
    beat.delay = delay;
    beats.push_back(beat);
  endfunction

  function automatic void flush();
    beats.delete();
    idle_cycles = 0;
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && !tvalid;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !armed) begin
      accepted <= 1'b0;
      if (armed && offer_in_reset && (tvalid || beats.size() > 0)) begin
        if (!tvalid) begin
          current = beats.pop_front();
          tvalid <= 1'b1;
          tdata <= current.data;
          tlast <= current.last;
        end
      end else begin
        tvalid <= 1'b0;
        tdata <= '0;
        tlast <= 1'b0;
      end
    end else begin
      accepted <= 1'b0;
      if (tvalid && tready) begin
        accepted <= 1'b1;
        accepted_beat <= current;
        accepted_cycle <= cycle;
        accepted_count++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
      end
      if (!tvalid || tready) begin
        if (beats.size() > 0 && idle_cycles < beats[0].delay) begin
          idle_cycles++;
          tvalid <= 1'b0;
        end else if (beats.size() > 0 && !(int'($urandom_range(99)) < gap_percent)) begin
          current = beats.pop_front();
          idle_cycles = 0;
          tvalid <= 1'b1;
          tdata <= current.data;
          tlast <= current.last;
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
