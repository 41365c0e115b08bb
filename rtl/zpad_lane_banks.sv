// Stage R of a lane: the four cache banks, their word registers and the nine-way alignment.
module zpad_lane_banks #(
  parameter int TAG_WIDTH = 14
) (
  input  logic                  clk,
  input  logic                  back_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  clear,

  // sample with its bank addresses
  input  logic                  address_valid,
  input  logic [7:0]            address_bank [4],
  input  logic [3:0]            address_offset [4],
  input  logic [1:0]            address_first_bank,
  input  logic signed [7:0]     address_coefficient_x [4],
  input  logic signed [7:0]     address_coefficient_y [4],
  input  logic [TAG_WIDTH-1:0]  address_tag,
  input  logic                  address_last,
  output logic                  fill_conflict,   // a fill takes a bank that the sample must read
  output logic                  release_tile,    // the tile's last sample leaves stage R

  // fill writes
  input  logic [3:0]            fill_write_valid,
  input  logic [7:0]            fill_write_address [4],
  input  logic [127:0]          fill_write_data [4],

  // aligned window for the filter
  output logic                  window_valid,
  output logic [9:0]            window_sample [4][4],    // [bank][column]
  output logic signed [7:0]     window_coefficient_x [4][4],  // a copy for each bank
  output logic signed [7:0]     window_coefficient_y [4],  // for each bank
  output logic [TAG_WIDTH-1:0]  window_tag
);

  // READ DECISION
  logic [3:0] need_read;
  logic [3:0] bank_read;
  logic [3:0] held_valid;
  logic [7:0] held_address [4];
  logic [3:0] fill_hits_held;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      need_read[bank]      = address_valid && (!held_valid[bank] || (held_address[bank] != address_bank[bank]));
      fill_hits_held[bank] = fill_write_valid[bank] && (fill_write_address[bank] == held_address[bank]);
    end
  end

  assign fill_conflict = |(need_read & fill_write_valid);
  assign bank_read     = need_read & {4{advance}};

  // HELD WORDS
  logic [3:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      read_done  <= '0;
    end else begin
      read_done <= bank_read;
      for (int bank = 0; bank < 4; bank++) begin
        if (clear) begin
          held_valid[bank] <= 1'b0;
        end else if (bank_read[bank]) begin
          held_valid[bank] <= 1'b1;
        end else if (fill_hits_held[bank]) begin
          held_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank]) begin
        held_address[bank] <= address_bank[bank];
      end
    end
  end

  // BANKS
  logic [127:0] read_data [4];
  logic [127:0] bank_word [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         word_clk;
    logic [127:0] word;

    zpad_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (fill_write_valid[bank] | bank_read[bank]),
      .we    (fill_write_valid[bank]),
      .addr  (fill_write_valid[bank] ? fill_write_address[bank] : address_bank[bank]),
      .wdata (fill_write_data[bank]),
      .rdata (read_data[bank])
    );

    // The word register loads only in the cycle after a read, when the SRAM output is defined.
    zpad_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (read_done[bank]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data[bank];
    end

    assign bank_word[bank] = read_done[bank] ? read_data[bank] : word;
  end

  // READ STAGE
  logic                 read_valid;
  logic [3:0]           read_offset [4];
  logic [1:0]           read_first_bank;
  logic signed [7:0]    read_coefficient_x [4];
  logic signed [7:0]    read_coefficient_y [4];
  logic [TAG_WIDTH-1:0] read_tag;
  logic                 read_last;

  always_ff @(posedge back_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge back_clk) begin
    read_offset        <= address_offset;
    read_first_bank    <= address_first_bank;
    read_coefficient_x <= address_coefficient_x;
    read_coefficient_y <= address_coefficient_y;
    read_tag           <= address_tag;
    read_last          <= address_last;
  end

  assign release_tile = read_valid & read_last & advance;

  // ALIGNMENT
  // Each bank is one window line, aligned by the offset of the group that it holds. The vertical
  // coefficients are rotated onto the banks instead of the samples onto the lines, and each bank gets
  // its own copy of the horizontal coefficients, so that every bank's filter line can stay beside it.
  logic [9:0]        sample [4][4];
  logic signed [7:0] bank_coefficient_y [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_coefficient_y[bank] = read_coefficient_y[2'(bank) - read_first_bank];
    end
  end

  zpad_align u_align (
    .bank_word (bank_word),
    .offset    (read_offset),
    .sample    (sample)
  );

  always_ff @(posedge back_clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_valid;
    end
  end

  always_ff @(posedge back_clk) begin
    window_sample        <= sample;
    for (int bank = 0; bank < 4; bank++) begin
      window_coefficient_x[bank] <= read_coefficient_x;
    end
    window_coefficient_y <= bank_coefficient_y;
    window_tag           <= read_tag;
  end

  // CHECKS
  // A union refetch may rewrite a held address with the same samples, so a
  // fill over a held word is legal, but the word must be read again after it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    fill_drops_held_word: assert property (@(posedge clk) disable iff (!rst_n)
      (fill_hits_held[bank] && !bank_read[bank] && !clear) |=> !held_valid[bank]);
  end

endmodule
