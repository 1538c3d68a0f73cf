// Pass cutter

module cr_pass_cut (
  input  logic        clk,
  input  logic        rst_n,

  // checked group
  input  logic        group_valid,
  output logic        group_take,
  input  logic        group_legal,
  input  logic [1:0]  group_layout,
  input  logic [8:0]  group_channels,
  input  logic [4:0]  group_groups,
  input  logic [8:0]  group_stride,
  input  logic [8:0]  group_rows,
  input  logic [15:0] group_pixels,
  input  logic [13:0] group_set_bytes,
  input  logic [24:0] group_bytes,
  input  logic [6:0]  group_used,
  input  logic [21:0] group_base,
  input  logic [21:0] group_end,

  // next pass, held until it starts staging
  output logic        pass_valid,
  input  logic        pass_take,
  output logic [1:0]  pass_layout,
  output logic [8:0]  pass_channels,
  output logic [4:0]  pass_groups,
  output logic [1:0]  pass_number,
  output logic [21:0] pass_set_base,
  output logic [13:0] pass_first,
  output logic [9:0]  pass_first_index,
  output logic [8:0]  pass_row_end_beat,
  output logic [13:0] pass_next_first,
  output logic [13:0] pass_next_end,
  output logic [7:0]  pass_lo,
  output logic [8:0]  pass_stride,
  output logic [8:0]  pass_width,
  output logic [8:0]  pass_rows,
  output logic        pass_dense,
  output logic [8:0]  pass_last_beat,
  output logic [9:0]  pass_last_index,
  output logic        pass_set_last,
  output logic        pass_group_last,
  output logic [21:0] pass_group_end,

  // release of a dropped group
  input  logic        pipe_empty,
  output logic        release_valid,
  output logic [21:0] release_end
);

  import cr_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    SET_STEP,
    SET_BASE,
    SET_SPAN,
    SET_LAST,
    PASS_RANGE,
    PASS_WIDTH,
    PASS_FETCH,
    EMIT,
    DROP
  } state_t;

  state_t      state;
  logic [8:0]  rows;
  logic [13:0] set_bytes;
  logic [24:0] bytes;
  logic [6:0]  used;
  logic [21:0] base;
  logic [15:0] rows_left;
  logic [24:0] set_start;
  logic [14:0] start_low;
  logic [11:0] base_low;
  logic [13:0] bytes_left;
  logic [4:0]  set_offset;
  logic        set_full;
  logic [13:0] set_end;
  logic [13:0] last_start;
  logic [1:0]  pass_count;
  logic [7:0]  hi;
  logic [8:0]  last_beat;
  logic [13:0] row_end;
  logic [9:0]  interleave_top;
  logic [9:0]  channel_top;

  assign group_take = (state == IDLE) && group_valid;
  assign pass_valid = (state == EMIT);
  assign release_valid = (state == DROP) && pipe_empty;

  // interleave pass p reads 64p to min(64p + 63, C - 1)
  assign interleave_top = {2'd0, pass_number, 6'd63};
  assign channel_top = {1'b0, pass_channels} - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (group_valid && group_legal) begin
            state <= SET_BASE;
          end else if (group_valid) begin
            state <= DROP;
          end
        end
        SET_STEP: state <= SET_BASE;
        SET_BASE: state <= SET_SPAN;
        SET_SPAN: state <= SET_LAST;
        SET_LAST: state <= PASS_RANGE;
        PASS_RANGE: state <= PASS_WIDTH;
        PASS_WIDTH: state <= PASS_FETCH;
        PASS_FETCH: state <= EMIT;
        EMIT: begin
          if (pass_take) begin
            if (pass_number != pass_count) begin
              state <= PASS_RANGE;
            end else if (set_full) begin
              state <= SET_STEP;
            end else begin
              state <= IDLE;
            end
          end
        end
        DROP: begin
          if (pipe_empty) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      // take the group
      IDLE: begin
        pass_layout <= group_layout;
        pass_channels <= group_channels;
        pass_groups <= group_groups;
        pass_stride <= group_stride;
        pass_group_end <= group_end;
        release_end <= group_end;
        rows <= group_rows;
        set_bytes <= group_set_bytes;
        bytes <= group_bytes;
        used <= group_used;
        rows_left <= group_pixels;
        set_start <= '0;
        pass_count <= (group_layout == LAYOUT_INTERLEAVE) ? 2'(({1'b0, group_channels} - 10'd1) >> 6) : 2'd0;
        base <= group_base;
      end

      // finish the row-set start, high half, and count the rows left
      SET_STEP: begin
        set_start <= {set_start[24:14] + {10'd0, start_low[14]}, start_low[13:0]};
        rows_left <= rows_left - {7'd0, rows};
      end

      // place the row set in the buffer, the base in two halves
      SET_BASE: begin
        base_low <= {1'b0, base[10:0]} + {1'b0, set_start[15:5]};
        set_offset <= set_start[4:0];
        set_full <= (rows_left > {7'd0, rows});
        pass_rows <= (rows_left > {7'd0, rows}) ? rows : rows_left[8:0];
        bytes_left <= 14'(bytes - set_start);
      end
      SET_SPAN: begin
        pass_set_base <= {base[21:11] + {2'd0, set_start[24:16]} + {10'd0, base_low[11]}, base_low[10:0]};
        set_end <= {9'd0, set_offset} + (set_full ? set_bytes : bytes_left);
      end
      SET_LAST: begin
        last_start <= set_end - {5'd0, pass_stride};
        pass_number <= '0;
      end

      // byte range of the pass within each pixel
      PASS_RANGE: begin
        case (pass_layout)
          LAYOUT_INTERLEAVE: begin
            pass_lo <= {pass_number, 6'd0};
            hi <= (interleave_top < channel_top) ? interleave_top[7:0] : channel_top[7:0];
          end
          LAYOUT_PACK: begin
            pass_lo <= '0;
            hi <= 8'(used - 7'd1);
          end
          default: begin
            pass_lo <= '0;
            hi <= 8'(pass_channels - 9'd1);
          end
        endcase
      end
      PASS_WIDTH: begin
        pass_width <= {1'b0, hi} - {1'b0, pass_lo} + 9'd1;
        pass_first <= {9'd0, set_offset} + {6'd0, pass_lo};
        row_end <= {9'd0, set_offset} + {6'd0, hi};
        last_beat <= 9'((last_start + {6'd0, hi}) >> 5);
      end
      PASS_FETCH: begin
        pass_dense <= (pass_stride - pass_width) < 9'd32;
        pass_first_index <= pass_set_base[9:0] + {1'b0, pass_first[13:5]};
        pass_row_end_beat <= row_end[13:5];
        pass_next_first <= pass_first + {5'd0, pass_stride};
        pass_next_end <= row_end + {5'd0, pass_stride};
        pass_last_beat <= last_beat;
        pass_last_index <= pass_set_base[9:0] + {1'b0, last_beat};
        pass_set_last <= (pass_number == pass_count);
        pass_group_last <= (pass_number == pass_count) && !set_full;
      end

      // Step to the next pass. The next row-set start is added on every
      // cycle of EMIT and the row count is stepped in SET_STEP, so that the
      // late take only enables the pass number.
      EMIT: begin
        if (pass_take && (pass_number != pass_count)) begin
          pass_number <= pass_number + 2'd1;
        end
        start_low <= {1'b0, set_start[13:0]} + {1'b0, set_bytes};
      end
      default: begin
      end
    endcase
  end

endmodule
