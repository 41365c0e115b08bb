// The claim of combiner_written.sv, after one cycle of reset.
module combiner_written_check (input clk, input rst_n);
  wire bad;
  combiner_written u_bench (.clk(clk), .rst_n(rst_n), .bad(bad));
  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @* begin
    if (!started) assume (!rst_n);
    if (started) assert (!bad);
  end
endmodule
