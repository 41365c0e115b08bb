// Two-entry queue of tile descriptors between the slice's tile port and the walker.
module zpad_tile_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_rst_n,         // the slice's rst_n before its reset registers
  input  logic       tile_valid,
  input  logic [1:0] tile_plane,
  input  logic [2:0] tile_face,
  input  logic [7:0] tile_x,
  input  logic [7:0] tile_y,
  input  logic [4:0] tile_slot,
  output logic       tile_credit,
  output logic       head_valid,
  output logic [1:0] head_plane,
  output logic [2:0] head_face,
  output logic [7:0] head_x,
  output logic [7:0] head_y,
  output logic [4:0] head_slot,
  input  logic       head_pop
);

  localparam int WIDTH = 26;

  // PORT REGISTER
  // The port register takes the port's reset, one cycle ahead of the entries, so that a tile offered in
  // the first cycle after rst_n rises is held until the entries leave reset.
  logic             port_valid;
  logic [WIDTH-1:0] port_tile;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tile <= {tile_plane, tile_face, tile_x, tile_y, tile_slot};
  end

  // ENTRIES
  // Entry 0 is the head. The top never has more than two tiles without a
  // credit, so the port register always finds a free entry.
  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry_tile [2];
  logic             load_head;
  logic             load_tail;
  logic             shift;

  assign shift     = head_pop & entry_valid[1];
  assign load_head = port_valid & (~entry_valid[0] | (head_pop & ~entry_valid[1]));
  assign load_tail = port_valid & ~load_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid[0] <= load_head | (entry_valid[0] & ~head_pop) | shift;
      entry_valid[1] <= load_tail | (entry_valid[1] & ~head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      entry_tile[0] <= port_tile;
    end else if (shift) begin
      entry_tile[0] <= entry_tile[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail) begin
      entry_tile[1] <= port_tile;
    end
  end

  assign head_valid = entry_valid[0];
  assign {head_plane, head_face, head_x, head_y, head_slot} = entry_tile[0];

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_credit <= 1'b0;
    end else begin
      tile_credit <= head_pop & entry_valid[0];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_tail && entry_valid[1] && !head_pop))
        else $error("tile queue overflow: more than two tiles without a credit");
    end
  end

endmodule
