module zpad_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  input  logic [1:0]   tile_plane,
  input  logic [2:0]   tile_face,
  input  logic [7:0]   tile_x,
  input  logic [7:0]   tile_y,
  input  logic [4:0]   tile_slot,
  output logic         tile_credit,
  output logic         tile_done,
  output logic         rreq_valid,
  input  logic         rreq_ready,
  output logic [1:0]   rreq_plane,
  output logic [2:0]   rreq_face,
  output logic [11:0]  rreq_line,
  output logic [6:0]   rreq_column,
  input  logic         fill_valid,
  input  logic [319:0] fill_data,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [4:0]   row_slot,
  output logic [3:0]   row_line,
  output logic [159:0] row_data,
  input  logic [10:0]  cfg_face_size,
  input  logic [7:0]   cfg_guard,
  input  logic [143:0] cfg_adjacency,
  input  logic         cfg_clear,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import top_unit_pkg::*;

  localparam int READS_PER_TILE = 3;

  typedef struct {
    int plane;
    int face;
    int tx;
    int ty;
    int slot;
  } tile_t;

  tile_t           queue [$];
  tile_t           current;
  bit              busy;
  int              reads_issued;
  int              fills_left;
  int              row_index;
  int              gap;
  longint unsigned expected [$];
  int              row_order [16];
  int              index;

  // Slice number from the instance name, for the fill latency check.
  initial begin
    string name;
    name  = $sformatf("%m");
    index = 0;
    for (int i = 0; i + 7 < name.len(); i++) begin
      if (name.substr(i, i + 6) == "u_slice") begin
        index = name[i + 7] - "0";
      end
    end
  end

  assign scan_out = scan_in;

  // Nothing is judged before the first reset, since the design may start in any state.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    tile_credit <= 1'b0;
    tile_done   <= 1'b0;
    if (!rst_n || !reset_seen) begin
      reset_seen = reset_seen | !rst_n;
      // Beats taken before the reset may still arrive until the slice's own reset.
      queue.delete();
      expected.delete();
      r_cycle[index].delete();
      busy       <= 1'b0;
      rreq_valid <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      // TILE INTAKE
      if (tile_valid) begin
        if (queue.size() >= 2) begin
          fail($sformatf("%m: tile given without a credit"));
        end
        queue.push_back('{tile_plane, tile_face, tile_x, tile_y, tile_slot});
      end

      if (cfg_clear && (busy || (queue.size() != 0))) begin
        fail($sformatf("%m: cfg_clear while the slice is busy"));
      end

      // FILLS
      if (fill_valid) begin
        fill_beats++;
        if (expected.size() == 0) begin
          fail($sformatf("%m: fill beat without a request"));
        end else begin
          longint unsigned address;
          longint unsigned beat_cycle;
          address = expected.pop_front();
          if (fill_data !== fill_samples(memory_beat(address))) begin
            fail($sformatf("%m: fill data of address %0h differ", address));
          end
          beat_cycle = (r_cycle[index].size() != 0) ? r_cycle[index].pop_front() : 0;
          if (cycle != beat_cycle + 2) begin
            fail($sformatf("%m: fill %0d cycles after its beat, expected 2", cycle - beat_cycle));
          end
          fills_left = fills_left - 1;
        end
      end

      // READ REQUESTS
      if (rreq_valid && rreq_ready) begin
        rreq_valid <= 1'b0;
      end

      if (!busy && (queue.size() != 0)) begin
        current = queue.pop_front();
        busy         <= 1'b1;
        tile_credit  <= 1'b1;
        reads_issued = 0;
        fills_left   = READS_PER_TILE;
        row_index    = 0;
        gap          = $urandom_range(0, 3);
        for (int i = 0; i < 16; i++) begin
          row_order[i] = i;
        end
        row_order.shuffle();
      end else if (busy) begin
        if ((reads_issued < READS_PER_TILE) && (!rreq_valid || rreq_ready)) begin
          rreq_valid  <= 1'b1;
          rreq_plane  <= 2'(current.plane);
          rreq_face   <= 3'(current.face);
          rreq_line   <= 12'(current.ty * 16 + reads_issued * 5);
          rreq_column <= 7'((current.tx + reads_issued) / 2);
          expected.push_back(read_address(current.plane, current.face,
                                          current.ty * 16 + reads_issued * 5,
                                          (current.tx + reads_issued) / 2));
          reads_issued = reads_issued + 1;
        end

        // ROWS, IN A SHUFFLED ORDER ONCE THE TILE'S FILLS ARE IN
        if (row_valid && row_ready) begin
          row_valid <= 1'b0;
          rows_sent++;
          if (row_index == 16) begin
            tile_done <= 1'b1;
            busy      <= 1'b0;
          end
        end
        if ((fills_left == 0) && (row_index < 16) && (!row_valid || row_ready)) begin
          if (gap != 0) begin
            gap = gap - 1;
          end else begin
            row_valid <= 1'b1;
            row_slot  <= 5'(current.slot);
            row_line  <= 4'(row_order[row_index]);
            for (int k = 0; k < 16; k++) begin
              row_data[10*k +: 10] <= sample(current.plane, current.face,
                                             16 * current.tx + k, 16 * current.ty + row_order[row_index]);
            end
            row_index = row_index + 1;
            gap       = $urandom_range(0, 2);
          end
        end
      end
    end
  end

endmodule
