// Failure count and report lines shared by every part of the bench.
package zpad_tb_log;

  int error_count = 0;
  int error_limit = 20;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

endpackage
