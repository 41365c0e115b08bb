// Nine-way alignment of the four held bank words into the 4x4 filter window.
module zpad_align (
  input  logic [127:0] bank_word [4],  // sample j in bits 10j+9:10j
  input  logic [3:0]   offset,         // 0 to 8
  input  logic [1:0]   first_bank,     // bank of window line 0
  output logic [9:0]   sample [4][4]   // [line][column]
);

  // COLUMN SELECT PER BANK
  logic [9:0] bank_sample [4][4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int column = 0; column < 4; column++) begin
        bank_sample[bank][column] = '0;
        for (int start = 0; start <= 8; start++) begin
          if (offset == 4'(start)) begin
            bank_sample[bank][column] = bank_word[bank][10 * (start + column) +: 10];
          end
        end
      end
    end
  end

  // LINE ROTATION
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      sample[line] = bank_sample[first_bank + 2'(line)];
    end
  end

endmodule
