// Pipelined restoring divider giving floor(numerator * 65536 / denominator) for numerator < denominator.
module zpad_reciprocal #(
  parameter int PAYLOAD_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,
  input  logic                     in_valid,
  input  logic [10:0]              in_numerator,
  input  logic [11:0]              in_denominator,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     out_valid,
  output logic [15:0]              out_reciprocal,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
);

  localparam int STAGES = 8;   // two quotient bits per stage

  // INPUT REGISTER
  // Three times the denominator is formed once here, so that every stage tries its three
  // subtractions with two operands each.
  logic                     input_valid;
  logic [10:0]              input_numerator;
  logic [11:0]              input_denominator;
  logic [13:0]              input_triple;
  logic [PAYLOAD_WIDTH-1:0] input_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_numerator   <= in_numerator;
      input_denominator <= in_denominator;
      input_triple      <= {2'b00, in_denominator} + {1'b0, in_denominator, 1'b0};
      input_payload     <= in_payload;
    end
  end

  // STAGE BOUNDARIES
  logic                     stage_valid       [STAGES+1];
  logic [11:0]              stage_remainder   [STAGES];
  logic [11:0]              stage_denominator [STAGES];
  logic [13:0]              stage_triple      [STAGES];
  logic [15:0]              stage_quotient    [STAGES+1];
  logic [PAYLOAD_WIDTH-1:0] stage_payload     [STAGES+1];

  assign stage_valid[0]       = input_valid;
  assign stage_remainder[0]   = {1'b0, input_numerator};
  assign stage_denominator[0] = input_denominator;
  assign stage_triple[0]      = input_triple;
  assign stage_quotient[0]    = '0;
  assign stage_payload[0]     = input_payload;

  // DIVISION STAGES
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int KNOWN = 2 * (stage + 1);   // quotient bits known after this stage

    logic [11:0]      remainder;
    logic [11:0]      denominator;
    logic [13:0]      single_trial;   // 2P - D
    logic [14:0]      low_trial;      // 4P - D
    logic [14:0]      high_trial;     // 4P - 3D
    logic             upper_bit;
    logic             lower_bit;
    logic [11:0]      remainder_next;
    logic [15:0]      quotient_next;
    logic [KNOWN-1:0] quotient_bits;

    assign remainder   = stage_remainder[stage];
    assign denominator = stage_denominator[stage];

    // Both outcomes of the first step are tried at once, so each stage has one subtraction in depth.
    assign single_trial = {1'b0, remainder, 1'b0} - {2'b00, denominator};
    assign low_trial    = {1'b0, remainder, 2'b00} - {3'b000, denominator};
    assign high_trial   = {1'b0, remainder, 2'b00} - {1'b0, stage_triple[stage]};
    assign upper_bit    = !single_trial[13];
    assign lower_bit    = upper_bit ? !high_trial[14] : !low_trial[14];
    assign quotient_next = {stage_quotient[stage][13:0], upper_bit, lower_bit};

    // The remainder stays below the denominator, so 12 bits hold every choice.
    always_comb begin
      case ({upper_bit, lower_bit})
        2'b11:   remainder_next = high_trial[11:0];
        2'b10:   remainder_next = {single_trial[10:0], 1'b0};
        2'b01:   remainder_next = low_trial[11:0];
        default: remainder_next = {remainder[9:0], 2'b00};
      endcase
    end

    // The valid bit is a register of the stage, like its quotient bits, so that
    // it keeps one name from the RTL to the netlist.
    logic valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (advance) begin
        valid <= stage_valid[stage];
      end
    end

    assign stage_valid[stage+1] = valid;

    always_ff @(posedge clk) begin
      if (advance) begin
        quotient_bits          <= quotient_next[KNOWN-1:0];
        stage_payload[stage+1] <= stage_payload[stage];
      end
    end

    assign stage_quotient[stage+1] = 16'(quotient_bits);

    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (advance) begin
          stage_remainder[stage+1]   <= remainder_next;
          stage_denominator[stage+1] <= denominator;
          stage_triple[stage+1]      <= stage_triple[stage];
        end
      end
    end
  end

  assign out_valid      = stage_valid[STAGES];
  assign out_reciprocal = stage_quotient[STAGES];
  assign out_payload    = stage_payload[STAGES];

endmodule
