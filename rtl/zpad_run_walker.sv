// Walks the runs of a pad command in write order by plane, face, tile row, segment and run.
module zpad_run_walker (
  input  logic        clk,
  input  logic        rst_n,          // local synchronous reset

  input  logic        start,          // pulse, configuration stable from here on
  input  logic [10:0] cfg_face_size,  // N, luma
  input  logic [7:0]  cfg_guard,      // G, luma

  output logic        run_valid,
  output logic [1:0]  run_plane,
  output logic [2:0]  run_face,
  output logic [7:0]  run_ty,
  output logic [7:0]  run_tx,         // first tile of the run
  output logic [2:0]  run_count,      // tiles, 1 to 4
  input  logic        advance,        // the current run is taken
  output logic        finished
);

  typedef enum logic [2:0] {
    IDLE,
    PLANE,
    ROW,
    COUNT,
    OFFER,
    STEP
  } state_t;

  state_t     state;
  logic [7:0] guard_tiles;     // G_p / 16
  logic [7:0] interior_end;    // (G_p + N_p) / 16
  logic [7:0] width_tiles;     // W_p / 16
  logic [7:0] segment_end;
  logic       side_row;
  logic [7:0] remaining;

  assign remaining = segment_end - run_tx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      run_valid <= 1'b0;
      finished  <= 1'b1;
      run_plane <= '0;
      run_face  <= '0;
      run_ty    <= '0;
      run_tx    <= '0;
      run_count <= '0;
      guard_tiles  <= '0;
      interior_end <= '0;
      width_tiles  <= '0;
      segment_end  <= '0;
      side_row     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= PLANE;
            finished  <= 1'b0;
            run_plane <= 2'd0;
            run_face  <= 3'd0;
            run_ty    <= 8'd0;
            run_tx    <= 8'd0;
          end
        end

        // Chroma planes are 4:2:0, so their tile counts are half of luma's.
        PLANE: begin
          if (run_plane == 2'd0) begin
            guard_tiles  <= {4'd0, cfg_guard[7:4]};
            interior_end <= {4'd0, cfg_guard[7:4]} + cfg_face_size[10:4];
            width_tiles  <= {3'd0, cfg_guard[7:4], 1'b0} + cfg_face_size[10:4];
          end else begin
            guard_tiles  <= {5'd0, cfg_guard[7:5]};
            interior_end <= {5'd0, cfg_guard[7:5]} + {2'd0, cfg_face_size[10:5]};
            width_tiles  <= {4'd0, cfg_guard[7:5], 1'b0} + {2'd0, cfg_face_size[10:5]};
          end
          state <= ROW;
        end

        ROW: begin
          side_row    <= (run_ty >= guard_tiles) && (run_ty < interior_end);
          segment_end <= ((run_ty >= guard_tiles) && (run_ty < interior_end)) ? guard_tiles : width_tiles;
          state       <= COUNT;
        end

        COUNT: begin
          run_count <= (remaining > 8'd4) ? 3'd4 : remaining[2:0];
          run_valid <= 1'b1;
          state     <= OFFER;
        end

        OFFER: begin
          if (advance) begin
            run_valid <= 1'b0;
            run_tx    <= run_tx + {5'd0, run_count};
            state     <= STEP;
          end
        end

        STEP: begin
          if (run_tx != segment_end) begin
            state <= COUNT;
          end else if (side_row && (segment_end == guard_tiles)) begin
            run_tx      <= interior_end;
            segment_end <= width_tiles;
            state       <= COUNT;
          end else begin
            run_tx <= 8'd0;
            if (run_ty != width_tiles - 8'd1) begin
              run_ty <= run_ty + 8'd1;
              state  <= ROW;
            end else begin
              run_ty <= 8'd0;
              if (run_face != 3'd5) begin
                run_face <= run_face + 3'd1;
                state    <= ROW;
              end else begin
                run_face <= 3'd0;
                if (run_plane != 2'd2) begin
                  run_plane <= run_plane + 2'd1;
                  state     <= PLANE;
                end else begin
                  finished <= 1'b1;
                  state    <= IDLE;
                end
              end
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
