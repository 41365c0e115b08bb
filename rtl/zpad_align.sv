// Nine-way alignment of the four held bank words into the filter window, one window line per bank.
module zpad_align (
  input  logic [127:0] bank_word [4],  // sample j in bits 10j+9:10j
  input  logic [3:0]   offset [4],     // 0 to 8, for each bank
  output logic [9:0]   sample [4][4]   // [bank][column]
);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int column = 0; column < 4; column++) begin
        sample[bank][column] = '0;
        for (int start = 0; start <= 8; start++) begin
          if (offset[bank] == 4'(start)) begin
            sample[bank][column] = bank_word[bank][10 * (start + column) +: 10];
          end
        end
      end
    end
  end

endmodule
