// The write combiner's port 1 records only rows from odd slots: whenever
// written_valid[1] is set, bit 0 of written_slot[1] is 1. The mutant that holds
// written_valid[1] at 0 in slot 30's term of g_slot[30].written therefore
// changes nothing, since that term needs written_slot[1] == 30.
//
// The RTL is read with its own assertions left out, so this module only raises
// bad; combiner_written_check.v asserts that it stays low. Every input of the
// combiner is free.
module combiner_written #(
  parameter bit BROKEN = 1'b0   // look at port 0 instead, whose rows come from even slots
) (
  input  logic clk,
  input  logic rst_n,
  output logic bad
);
  zpad_write_combiner u_combiner (.clk (clk), .rst_n (rst_n));

  assign bad = BROKEN ? (u_combiner.written_valid[0] && !u_combiner.written_slot[0][0])
                      : (u_combiner.written_valid[1] && !u_combiner.written_slot[1][0]);
endmodule
