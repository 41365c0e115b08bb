// Two-entry skid buffer for an output port of the slice, so that the port's ready reaches only this register.
module zpad_slice_skid_buffer #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,         // from a register
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             output_free;
  logic             push;

  assign in_ready    = ~skid_valid;
  assign push        = in_valid & ~skid_valid;
  assign output_free = ~out_valid | out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !output_free) begin
      skid_data <= in_data;
    end
  end

endmodule
