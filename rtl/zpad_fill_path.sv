// Fill path from the slice's fill port to the bank write registers of both lanes.
module zpad_fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         descriptor_push,
  input  logic [4:0]   descriptor_slot,
  input  logic [1:0]   descriptor_column,
  input  logic [1:0]   descriptor_bank,
  output logic         descriptor_full,
  input  logic         fill_valid,
  input  logic [319:0] fill_data,
  output logic [3:0]   fill_write_valid,
  output logic [7:0]   fill_write_address [4],
  output logic [127:0] fill_write_data [4],
  output logic [2:0]   beats_written       // beats fully written to the banks a cycle before
);

  localparam int DEPTH = 64;

  // INPUT REGISTER
  logic         input_valid;
  logic [319:0] input_samples;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fill_valid;
    end
  end

  // The samples are taken on every edge and used only while input_valid is
  // set. A clock gate here would need fill_valid well before the edge, since
  // the gate's own clock runs ahead of the registers' by most of the tree.
  always_ff @(posedge clk) begin
    input_samples <= fill_data;
  end

  // DESCRIPTOR FIFO
  // The head entry is read into registers ahead of its beat, and the beat in the input register pops
  // it, so fill_valid reaches only input registers.
  logic [8:0] descriptor_entry [DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_ahead;     // read_pointer + 1
  logic [6:0] descriptor_count;
  logic       descriptor_pop;

  assign descriptor_pop = input_valid;

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor_entry[write_pointer] <= {descriptor_slot, descriptor_column, descriptor_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      read_pointer       <= '0;
      read_pointer_ahead <= 6'd1;
      descriptor_count   <= '0;
    end else begin
      if (descriptor_push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (descriptor_pop) begin
        read_pointer       <= read_pointer_ahead;
        read_pointer_ahead <= read_pointer_ahead + 6'd1;
      end
      descriptor_count <= descriptor_count + 7'(descriptor_push) - 7'(descriptor_pop);
    end
  end

  assign descriptor_full = descriptor_count == 7'(DEPTH);

  // HEAD COPIES
  // Each bank writer takes its own copy of the head descriptor, since the four writers lie in the pin
  // channels across the slice. A read takes several cycles to come back, so the copies always hold the
  // entry that was pushed for a beat by the time the beat arrives.
  logic [8:0] bank_descriptor [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_descriptor[bank] <= descriptor_entry[descriptor_pop ? read_pointer_ahead : read_pointer];
    end
  end

  // BANK WRITERS
  logic [3:0] last_word;

  // Word k of a slot holds window samples 9k to 9k+11. Column 0 completes
  // words 0 to 2, column 1 words 3 to 5 and column 2 words 6 and 7. The tail
  // keeps window samples 27 to 31 after column 0 and 54 to 63 after column 1
  // for the words that straddle two beats.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [4:0]   beat_slot;
    logic [1:0]   beat_column;
    logic [1:0]   beat_bank;
    logic         beat_here;
    logic [119:0] first_word;
    logic [119:0] second_word;
    logic [119:0] third_word;
    logic [99:0]  tail;
    logic [119:0] pending_word [2];
    logic [1:0]   pending_count;
    logic [119:0] write_word;
    logic [7:0]   write_address;
    logic         write_valid;
    logic         write_enable;
    logic         tail_enable;
    logic         write_clock;
    logic         tail_clock;

    assign {beat_slot, beat_column, beat_bank} = bank_descriptor[bank];
    assign beat_here = input_valid & (beat_bank == 2'(bank));

    always_comb begin
      case (beat_column)
        2'd0: begin
          first_word  = input_samples[0 +: 120];
          second_word = input_samples[90 +: 120];
          third_word  = input_samples[180 +: 120];
        end
        2'd1: begin
          first_word  = {input_samples[0 +: 70], tail[0 +: 50]};
          second_word = input_samples[40 +: 120];
          third_word  = input_samples[130 +: 120];
        end
        default: begin
          first_word  = {input_samples[0 +: 20], tail[0 +: 100]};
          second_word = {input_samples[0 +: 110], tail[90 +: 10]};
          third_word  = '0;
        end
      endcase
    end

    assign write_enable = beat_here | (pending_count != 2'd0);
    assign tail_enable  = beat_here & (beat_column != 2'd2);

    zpad_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );

    zpad_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_enable),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid   <= 1'b0;
        pending_count <= 2'd0;
      end else begin
        write_valid <= write_enable;
        if (beat_here) begin
          pending_count <= (beat_column == 2'd2) ? 2'd1 : 2'd2;
        end else if (pending_count != 2'd0) begin
          pending_count <= pending_count - 2'd1;
        end
      end
    end

    always_ff @(posedge write_clock) begin
      if (beat_here) begin
        write_word      <= first_word;
        write_address   <= {beat_slot, 3'(3 * beat_column)};
        pending_word[0] <= second_word;
        pending_word[1] <= third_word;
      end else begin
        write_word      <= pending_word[0];
        write_address   <= write_address + 8'd1;
        pending_word[0] <= pending_word[1];
      end
    end

    always_ff @(posedge tail_clock) begin
      if (beat_column == 2'd0) begin
        tail[0 +: 50] <= input_samples[270 +: 50];
      end else begin
        tail <= input_samples[220 +: 100];
      end
    end

    assign fill_write_valid[bank]   = write_valid;
    assign fill_write_address[bank] = write_address;
    assign fill_write_data[bank]    = {8'd0, write_word};

    // The last word of a beat is in the register in the cycle after its pending count was 1, so the
    // bank holds the whole beat at the end of that cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_word[bank] <= 1'b0;
      end else begin
        last_word[bank] <= ~beat_here & (pending_count == 2'd1);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(beat_here && pending_count != 2'd0))
          else $error("fill beat for bank %0d arrived while its previous beat was being written", bank);
      end
    end
  end

  // WRITTEN BEATS
  // The count is registered a cycle after the beats are written, because the walker that reads it
  // lies across the slice from the banks. The barrier then opens a cycle later, which is safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_written <= '0;
    end else begin
      beats_written <= 3'(last_word[0]) + 3'(last_word[1]) + 3'(last_word[2]) + 3'(last_word[3]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(descriptor_push && descriptor_full))
        else $error("fill descriptor pushed into a full FIFO");
      assert (!(input_valid && descriptor_count == 7'd0))
        else $error("fill beat without a read request");
      assert (!(input_valid && bank_descriptor[0] != descriptor_entry[read_pointer]))
        else $error("fill beat met a stale head descriptor");
    end
  end

endmodule
