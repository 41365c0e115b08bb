// Row buffer of a lane: gathers the filter's samples into tile rows of 16 and holds one finished row.
module zpad_lane_row_buffer (
  input  logic         clk,
  input  logic         back_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         in_valid,
  input  logic [9:0]   in_sample,
  input  logic         in_row_end,         // column 15
  input  logic [4:0]   in_slot,
  input  logic [3:0]   in_line,
  input  logic [3:0]   in_column,
  output logic         row_stall,          // a finished row finds the output register full

  output logic         row_valid,
  input  logic         row_ready,
  output logic [4:0]   row_slot,
  output logic [3:0]   row_line,
  output logic [159:0] row_data
);

  logic row_complete;
  logic row_load;

  assign row_complete = in_valid & in_row_end;
  assign row_stall    = row_complete & row_valid & ~row_ready;
  assign row_load     = row_complete & advance;

  // ASSEMBLY
  // back_clk runs only when the lane advances, so a held sample is written once.
  logic [9:0] assembly [15];

  always_ff @(posedge back_clk) begin
    for (int column = 0; column < 15; column++) begin
      if (in_valid && (in_column == 4'(column))) begin
        assembly[column] <= in_sample;
      end
    end
  end

  // OUTPUT REGISTER
  logic row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  zpad_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_slot <= in_slot;
    row_line <= in_line;
    row_data[159:150] <= in_sample;
    for (int column = 0; column < 15; column++) begin
      row_data[10*column +: 10] <= assembly[column];
    end
  end

endmodule
