// Scheduler

module cr_sched (
  input  logic         clk,
  input  logic         rst_n,

  // descriptors from the input FIFO
  input  logic         desc_valid,
  input  logic [49:0]  desc_fields,
  output logic         desc_ready,
  input  logic [21:0]  write_index,

  // line-buffer fetch
  output logic         pass_active,
  output logic         fetch_pending,
  output logic         fetch_valid,
  output logic [9:0]   fetch_index,
  output logic [9:0]   fetch_step_index,
  output logic         fetch_parity,
  output logic         fetch_start,
  output logic [9:0]   fetch_start_index,
  output logic [9:0]   fetch_start_last,
  output logic [9:0]   last_index,
  input  logic         fetch_ready,
  output logic [21:0]  hold_target,

  // lane packer
  input  logic [2:0]   pack_count,
  input  logic [8:0]   head_index,
  input  logic [8:0]   second_index,
  input  logic         second_follows,
  output logic         pack_push,
  output logic [8:0]   pack_index,
  output logic         pack_pop_head,
  output logic         pack_pop_second,
  output logic         pack_flush,
  output logic         pack_shift_load,
  output logic [4:0]   pack_shift_next,

  // broadcast fields
  output logic         win_valid,
  output logic [5:0]   win_len,
  output logic [7:0]   win_cur,
  output logic [9:0]   win_nxt,
  output logic         win_nxt_en,
  output logic         row_done,
  output logic         row_last,
  output logic [7:0]   row_addr,
  output logic         stage_bank,
  output logic         stage_start,
  output logic         map_valid,
  output logic [5:0]   map_col,
  output logic [7:0]   map_off,
  output logic [3:0]   map_tag,
  output logic         map_en,
  output logic         drain_valid,
  output logic         drain_bank,
  output logic [7:0]   drain_row,

  // descriptor errors
  input  logic         err_clear,
  output logic [4:0]   desc_err
);

  import cr_pkg::*;

  localparam int DESC_BITS = 72;

  // descriptor queue
  logic [3:0][DESC_BITS-1:0] queue;
  logic [1:0]                queue_read;
  logic [1:0]                queue_write;
  logic [2:0]                queue_count;
  logic [DESC_BITS-1:0]      queue_in;
  logic [DESC_BITS-1:0]      queue_head;
  logic                      queue_push;
  logic                      queue_pop;

  // checked group
  logic        group_valid;
  logic        group_take;
  logic        group_legal;
  logic [1:0]  group_layout;
  logic [8:0]  group_channels;
  logic [4:0]  group_groups;
  logic [8:0]  group_stride;
  logic [8:0]  group_rows;
  logic [15:0] group_pixels;
  logic [13:0] group_set_bytes;
  logic [24:0] group_bytes;
  logic [6:0]  group_used;
  logic [21:0] group_base;
  logic [21:0] group_end;

  // next pass
  logic        pass_valid;
  logic        pass_take;
  logic [1:0]  pass_layout;
  logic [8:0]  pass_channels;
  logic [4:0]  pass_groups;
  logic [1:0]  pass_number;
  logic [21:0] pass_set_base;
  logic [13:0] pass_first;
  logic [9:0]  pass_first_index;
  logic [8:0]  pass_row_end_beat;
  logic [13:0] pass_next_first;
  logic [13:0] pass_next_end;
  logic [7:0]  pass_lo;
  logic [8:0]  pass_stride;
  logic [8:0]  pass_width;
  logic [8:0]  pass_rows;
  logic        pass_dense;
  logic [8:0]  pass_last_beat;
  logic [9:0]  pass_last_index;
  logic        pass_set_last;
  logic        pass_group_last;
  logic [21:0] pass_group_end;
  logic        map_loaded;

  // staging and drain
  logic        busy;
  logic        release_valid;
  logic [21:0] release_end;
  logic [1:0]  bank_free;
  logic        stage_done;
  logic [7:0]  stage_last_row;

  // take a descriptor with the index of its first data beat
  assign queue_in = {write_index, desc_fields};
  assign desc_ready = (queue_count != 3'd4);
  assign queue_push = desc_valid && desc_ready;
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_write <= queue_write + {1'b0, queue_push};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_in;
    end
  end

  cr_desc_check u_desc_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (queue_count != 3'd0),
    .desc_layout     (queue_head[1:0]),
    .desc_channels   (queue_head[10:2]),
    .desc_groups     (queue_head[15:11]),
    .desc_stride     (queue_head[24:16]),
    .desc_rows       (queue_head[33:25]),
    .desc_pixels     (queue_head[49:34]),
    .desc_base       (queue_head[71:50]),
    .desc_take       (queue_pop),
    .group_valid     (group_valid),
    .group_take      (group_take),
    .group_legal     (group_legal),
    .group_layout    (group_layout),
    .group_channels  (group_channels),
    .group_groups    (group_groups),
    .group_stride    (group_stride),
    .group_rows      (group_rows),
    .group_pixels    (group_pixels),
    .group_set_bytes (group_set_bytes),
    .group_bytes     (group_bytes),
    .group_used      (group_used),
    .group_base      (group_base),
    .group_end       (group_end),
    .err_clear       (err_clear),
    .desc_err        (desc_err)
  );

  cr_pass_cut u_pass_cut (
    .clk               (clk),
    .rst_n             (rst_n),
    .group_valid       (group_valid),
    .group_take        (group_take),
    .group_legal       (group_legal),
    .group_layout      (group_layout),
    .group_channels    (group_channels),
    .group_groups      (group_groups),
    .group_stride      (group_stride),
    .group_rows        (group_rows),
    .group_pixels      (group_pixels),
    .group_set_bytes   (group_set_bytes),
    .group_bytes       (group_bytes),
    .group_used        (group_used),
    .group_base        (group_base),
    .group_end         (group_end),
    .pass_valid        (pass_valid),
    .pass_take         (pass_take),
    .pass_layout       (pass_layout),
    .pass_channels     (pass_channels),
    .pass_groups       (pass_groups),
    .pass_number       (pass_number),
    .pass_set_base     (pass_set_base),
    .pass_first        (pass_first),
    .pass_first_index  (pass_first_index),
    .pass_row_end_beat (pass_row_end_beat),
    .pass_next_first   (pass_next_first),
    .pass_next_end     (pass_next_end),
    .pass_lo           (pass_lo),
    .pass_stride       (pass_stride),
    .pass_width        (pass_width),
    .pass_rows         (pass_rows),
    .pass_dense        (pass_dense),
    .pass_last_beat    (pass_last_beat),
    .pass_last_index   (pass_last_index),
    .pass_set_last     (pass_set_last),
    .pass_group_last   (pass_group_last),
    .pass_group_end    (pass_group_end),
    .pipe_empty        (!busy),
    .release_valid     (release_valid),
    .release_end       (release_end)
  );

  cr_map_gen u_map_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_valid    (pass_valid),
    .pass_take     (pass_take),
    .pass_layout   (pass_layout),
    .pass_channels (pass_channels),
    .pass_groups   (pass_groups),
    .pass_number   (pass_number),
    .map_loaded    (map_loaded),
    .map_valid     (map_valid),
    .map_col       (map_col),
    .map_off       (map_off),
    .map_tag       (map_tag),
    .map_en        (map_en)
  );

  cr_stage_seq u_stage_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_valid        (pass_valid),
    .map_loaded        (map_loaded),
    .pass_take         (pass_take),
    .pass_set_base     (pass_set_base),
    .pass_first        (pass_first),
    .pass_first_index  (pass_first_index),
    .pass_row_end_beat (pass_row_end_beat),
    .pass_next_first   (pass_next_first),
    .pass_next_end     (pass_next_end),
    .pass_lo           (pass_lo),
    .pass_stride       (pass_stride),
    .pass_width        (pass_width),
    .pass_rows         (pass_rows),
    .pass_dense        (pass_dense),
    .pass_last_beat    (pass_last_beat),
    .pass_last_index   (pass_last_index),
    .pass_set_last     (pass_set_last),
    .pass_group_last   (pass_group_last),
    .pass_group_end    (pass_group_end),
    .bank_free         (bank_free),
    .stage_done        (stage_done),
    .stage_last_row    (stage_last_row),
    .release_valid     (release_valid),
    .release_end       (release_end),
    .busy              (busy),
    .pass_active       (pass_active),
    .fetch_pending     (fetch_pending),
    .fetch_valid       (fetch_valid),
    .fetch_index       (fetch_index),
    .fetch_step_index  (fetch_step_index),
    .fetch_parity      (fetch_parity),
    .last_index        (last_index),
    .fetch_ready       (fetch_ready),
    .hold_target       (hold_target),
    .pack_count        (pack_count),
    .head_index        (head_index),
    .second_index      (second_index),
    .second_follows    (second_follows),
    .pack_push         (pack_push),
    .pack_index        (pack_index),
    .pack_pop_head     (pack_pop_head),
    .pack_pop_second   (pack_pop_second),
    .pack_flush        (pack_flush),
    .pack_shift_load   (pack_shift_load),
    .pack_shift_next   (pack_shift_next),
    .win_valid         (win_valid),
    .win_len           (win_len),
    .win_cur           (win_cur),
    .win_nxt           (win_nxt),
    .win_nxt_en        (win_nxt_en),
    .row_done          (row_done),
    .row_last          (row_last),
    .row_addr          (row_addr),
    .stage_bank        (stage_bank),
    .stage_start       (stage_start)
  );

  // first and last beats of a starting pass, for the line buffer's compares
  assign fetch_start = pass_take;
  assign fetch_start_index = pass_first_index;
  assign fetch_start_last = pass_last_index;

  cr_drain_ctrl u_drain_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_start    (stage_start),
    .stage_bank     (stage_bank),
    .row_done       (row_done),
    .stage_done     (stage_done),
    .stage_last_row (stage_last_row),
    .bank_free      (bank_free),
    .drain_valid    (drain_valid),
    .drain_bank     (drain_bank),
    .drain_row      (drain_row)
  );

endmodule
