// Integrated clock gate, held open during its local reset and in scan shift.
module zpad_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,       // local synchronous reset, active low
  input  logic scan_en,
  output logic gated_clk
);

  // An open gate during reset lets the synchronous reset reach every flop behind it.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
