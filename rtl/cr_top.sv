// Channel router top level

module cr_top (
  input  logic         clk,
  input  logic [255:0] act_data,
  input  logic         act_valid,
  input  logic         act_desc,
  output logic         act_ready,
  output logic [511:0] col_data,
  output logic [63:0]  col_valid,
  output logic [255:0] col_tag,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         mbist_mode,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  import cr_pkg::*;

  // resets
  logic              rst_sync_n;
  logic              ring_rst_sync_n;
  logic              slice_ring_rst_n;
  logic [3:0]        slice_rst_n;

  // ring
  logic [4:0][7:0]   ring_data;
  logic [4:0]        ring_valid;
  logic [7:0]        reg_addr;
  logic [7:0]        reg_wdata;
  logic              reg_write;
  logic [7:0]        reg_rdata;
  logic              node_ready;
  logic              ready_delay;
  logic              ready_q;

  // broadcast
  bc_t               launch_d;
  bc_t [3:0]         slice_bc;

  // descriptors and fetch
  logic              desc_valid;
  logic [49:0]       desc_fields;
  logic              desc_ready;
  logic [21:0]       write_index;
  logic              pass_active;
  logic              fetch_pending;
  logic              fetch_valid;
  logic [9:0]        fetch_index;
  logic [9:0]        fetch_step_index;
  logic              fetch_parity;
  logic              fetch_start;
  logic [9:0]        fetch_start_index;
  logic [9:0]        fetch_start_last;
  logic [9:0]        last_index;
  logic              fetch_ready;
  logic [255:0]      fetch_data;
  logic [21:0]       hold_target;

  // lane packer
  logic [2:0]        pack_count;
  logic [8:0]        head_index;
  logic [8:0]        second_index;
  logic              second_follows;
  logic              pack_push;
  logic [8:0]        pack_index;
  logic              pack_pop_head;
  logic              pack_pop_second;
  logic              pack_flush;
  logic              pack_shift_load;
  logic [4:0]        pack_shift_next;
  logic [LANE_BITS-1:0] lanes;

  // flags and commands of node 0
  logic [4:0]        desc_err;
  logic              err_clear;
  logic              par_clear;
  logic [7:0]        par_data_err;
  logic [7:0]        par_addr_err;
  logic [7:0]        bist_fail;
  logic [7:0]        bist_tested;
  logic              inject_arm;
  logic [2:0]        inject_macro;
  logic              inject_data;
  logic              inject_addr;
  logic              inject_applied;

  // MBIST
  logic              lb_valid;
  logic              lb_we;
  logic [7:0]        lb_addr;
  logic              lb_bg;
  logic              lb_inv;
  logic              lb_cmp;
  logic              lb_clear;
  logic              mbist_running;
  logic              mbist_done;
  logic              scan_unused;

  // The chains of the top level are stitched after synthesis.
  assign scan_out[71:48] = '0;
  assign scan_unused = ^scan_in[71:48];

  // reset synchronizers
  cr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  cr_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // line buffer
  cr_linebuf u_linebuf (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .mbist_mode     (mbist_mode),
    .act_data       (act_data),
    .act_valid      (act_valid),
    .act_desc       (act_desc),
    .act_ready      (act_ready),
    .desc_valid     (desc_valid),
    .desc_fields    (desc_fields),
    .desc_ready     (desc_ready),
    .write_index    (write_index),
    .pass_active    (pass_active),
    .fetch_pending  (fetch_pending),
    .fetch_valid    (fetch_valid),
    .fetch_index    (fetch_index),
    .fetch_step_index (fetch_step_index),
    .fetch_parity   (fetch_parity),
    .fetch_start    (fetch_start),
    .fetch_start_index (fetch_start_index),
    .fetch_start_last (fetch_start_last),
    .last_index     (last_index),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .hold_target    (hold_target),
    .par_clear      (par_clear),
    .par_data_err   (par_data_err),
    .par_addr_err   (par_addr_err),
    .inject_arm     (inject_arm),
    .inject_macro   (inject_macro),
    .inject_data    (inject_data),
    .inject_addr    (inject_addr),
    .inject_applied (inject_applied),
    .lb_valid       (lb_valid),
    .lb_we          (lb_we),
    .lb_addr        (lb_addr),
    .lb_bg          (lb_bg),
    .lb_inv         (lb_inv),
    .lb_cmp         (lb_cmp),
    .lb_clear       (lb_clear),
    .bist_fail      (bist_fail),
    .bist_tested    (bist_tested)
  );

  // scheduler
  cr_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .desc_valid    (desc_valid),
    .desc_fields   (desc_fields),
    .desc_ready    (desc_ready),
    .write_index   (write_index),
    .pass_active   (pass_active),
    .fetch_pending (fetch_pending),
    .fetch_valid   (fetch_valid),
    .fetch_index   (fetch_index),
    .fetch_step_index (fetch_step_index),
    .fetch_parity   (fetch_parity),
    .fetch_start   (fetch_start),
    .fetch_start_index (fetch_start_index),
    .fetch_start_last (fetch_start_last),
    .last_index    (last_index),
    .fetch_ready   (fetch_ready),
    .hold_target   (hold_target),
    .pack_count    (pack_count),
    .head_index    (head_index),
    .second_index  (second_index),
    .second_follows (second_follows),
    .pack_push     (pack_push),
    .pack_index    (pack_index),
    .pack_pop_head   (pack_pop_head),
    .pack_pop_second (pack_pop_second),
    .pack_flush    (pack_flush),
    .pack_shift_load (pack_shift_load),
    .pack_shift_next (pack_shift_next),
    .win_valid     (launch_d.win_valid),
    .win_len       (launch_d.win_len),
    .win_cur       (launch_d.win_cur),
    .win_nxt       (launch_d.win_nxt),
    .win_nxt_en    (launch_d.win_nxt_en),
    .row_done      (launch_d.row_done),
    .row_last      (launch_d.row_last),
    .row_addr      (launch_d.row_addr),
    .stage_bank    (launch_d.stage_bank),
    .stage_start   (launch_d.stage_start),
    .map_valid     (launch_d.map_valid),
    .map_col       (launch_d.map_col),
    .map_off       (launch_d.map_off),
    .map_tag       (launch_d.map_tag),
    .map_en        (launch_d.map_en),
    .drain_valid   (launch_d.drain_valid),
    .drain_bank    (launch_d.drain_bank),
    .drain_row     (launch_d.drain_row),
    .err_clear     (err_clear),
    .desc_err      (desc_err)
  );

  // lane packer
  cr_lane_pack u_lane_pack (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .push         (pack_push),
    .push_index   (pack_index),
    .push_data    (fetch_data),
    .pop_head       (pack_pop_head),
    .pop_second     (pack_pop_second),
    .flush        (pack_flush),
    .shift_load     (pack_shift_load),
    .shift_next     (pack_shift_next),
    .count        (pack_count),
    .head_index   (head_index),
    .second_index   (second_index),
    .second_follows (second_follows),
    .lanes        (lanes)
  );

  assign launch_d.lane_data = lanes;

  // MBIST controller
  cr_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .mbist_mode (mbist_mode),
    .bist_valid (launch_d.bist_valid),
    .bist_we    (launch_d.bist_we),
    .bist_addr  (launch_d.bist_addr),
    .bist_bg    (launch_d.bist_bg),
    .bist_inv   (launch_d.bist_inv),
    .bist_cmp   (launch_d.bist_cmp),
    .bist_clear (launch_d.bist_clear),
    .bist_done  (launch_d.bist_done),
    .lb_valid   (lb_valid),
    .lb_we      (lb_we),
    .lb_addr    (lb_addr),
    .lb_bg      (lb_bg),
    .lb_inv     (lb_inv),
    .lb_cmp     (lb_cmp),
    .lb_clear   (lb_clear),
    .running    (mbist_running),
    .done       (mbist_done)
  );

  // broadcast to the slices
  cr_bcast u_bcast (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .launch_d    (launch_d),
    .slice_bc    (slice_bc),
    .slice_rst_n (slice_rst_n)
  );

  // ring node 0 and its registers
  cr_ring_node u_ring_node (
    .ring_clk  (ring_clk),
    .rst_n     (node_ready),
    .node      (3'd0),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid && ring_in_ready),
    .out_data  (ring_data[0]),
    .out_valid (ring_valid[0]),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_write (reg_write),
    .reg_rdata (reg_rdata)
  );

  cr_node_regs u_node_regs (
    .ring_clk       (ring_clk),
    .clk            (clk),
    .ring_rst_n     (ring_rst_sync_n),
    .rst_n          (rst_sync_n),
    .scan_mode      (scan_mode),
    .id             (RING_ID_TOP),
    .mbist_mode     (mbist_mode),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_write      (reg_write),
    .reg_rdata      (reg_rdata),
    .desc_err       (desc_err),
    .par_data_err   (par_data_err),
    .par_addr_err   (par_addr_err),
    .bist_fail      (bist_fail),
    .bist_tested    (bist_tested),
    .bist_running   (mbist_running),
    .bist_done      (mbist_done),
    .par_clear      (par_clear),
    .err_clear      (err_clear),
    .inject_arm     (inject_arm),
    .inject_macro   (inject_macro),
    .inject_data    (inject_data),
    .inject_addr    (inject_addr),
    .inject_applied (inject_applied),
    .ready          (node_ready)
  );

  // ring reset for the slices
  always_ff @(posedge ring_clk) begin
    slice_ring_rst_n <= ring_rst_sync_n;
  end

  // The slices leave reset at most a ring_clk edge after node 0, so ready
  // waits two more edges. The ring reset clears it at once. The main reset
  // clears it through node 0's synchronizer, because the main reset's own
  // synchronizer output belongs to clk and must not reach a ring_clk port.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ready_delay <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_delay <= node_ready;
      ready_q <= ready_delay && node_ready;
    end
  end

  assign ring_in_ready = ready_q && node_ready && ring_rst_sync_n;

  // ring return register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_valid[4];
      ring_out_data <= ring_data[4];
    end
  end

  // slices
  cr_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[0]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (2'd0),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0]),
    .bc_lane_data   (slice_bc[0].lane_data),
    .bc_win_valid   (slice_bc[0].win_valid),
    .bc_win_len     (slice_bc[0].win_len),
    .bc_win_cur     (slice_bc[0].win_cur),
    .bc_win_nxt     (slice_bc[0].win_nxt),
    .bc_win_nxt_en  (slice_bc[0].win_nxt_en),
    .bc_row_done    (slice_bc[0].row_done),
    .bc_row_last    (slice_bc[0].row_last),
    .bc_row_addr    (slice_bc[0].row_addr),
    .bc_stage_bank  (slice_bc[0].stage_bank),
    .bc_stage_start (slice_bc[0].stage_start),
    .bc_map_valid   (slice_bc[0].map_valid),
    .bc_map_col     (slice_bc[0].map_col),
    .bc_map_off     (slice_bc[0].map_off),
    .bc_map_tag     (slice_bc[0].map_tag),
    .bc_map_en      (slice_bc[0].map_en),
    .bc_drain_valid (slice_bc[0].drain_valid),
    .bc_drain_bank  (slice_bc[0].drain_bank),
    .bc_drain_row   (slice_bc[0].drain_row),
    .bc_bist_valid  (slice_bc[0].bist_valid),
    .bc_bist_we     (slice_bc[0].bist_we),
    .bc_bist_addr   (slice_bc[0].bist_addr),
    .bc_bist_bg     (slice_bc[0].bist_bg),
    .bc_bist_inv    (slice_bc[0].bist_inv),
    .bc_bist_cmp    (slice_bc[0].bist_cmp),
    .bc_bist_clear  (slice_bc[0].bist_clear),
    .bc_bist_done   (slice_bc[0].bist_done),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .col_data       (col_data[127:0]),
    .col_valid      (col_valid[15:0]),
    .col_tag        (col_tag[63:0])
  );

  cr_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[1]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (2'd1),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12]),
    .bc_lane_data   (slice_bc[1].lane_data),
    .bc_win_valid   (slice_bc[1].win_valid),
    .bc_win_len     (slice_bc[1].win_len),
    .bc_win_cur     (slice_bc[1].win_cur),
    .bc_win_nxt     (slice_bc[1].win_nxt),
    .bc_win_nxt_en  (slice_bc[1].win_nxt_en),
    .bc_row_done    (slice_bc[1].row_done),
    .bc_row_last    (slice_bc[1].row_last),
    .bc_row_addr    (slice_bc[1].row_addr),
    .bc_stage_bank  (slice_bc[1].stage_bank),
    .bc_stage_start (slice_bc[1].stage_start),
    .bc_map_valid   (slice_bc[1].map_valid),
    .bc_map_col     (slice_bc[1].map_col),
    .bc_map_off     (slice_bc[1].map_off),
    .bc_map_tag     (slice_bc[1].map_tag),
    .bc_map_en      (slice_bc[1].map_en),
    .bc_drain_valid (slice_bc[1].drain_valid),
    .bc_drain_bank  (slice_bc[1].drain_bank),
    .bc_drain_row   (slice_bc[1].drain_row),
    .bc_bist_valid  (slice_bc[1].bist_valid),
    .bc_bist_we     (slice_bc[1].bist_we),
    .bc_bist_addr   (slice_bc[1].bist_addr),
    .bc_bist_bg     (slice_bc[1].bist_bg),
    .bc_bist_inv    (slice_bc[1].bist_inv),
    .bc_bist_cmp    (slice_bc[1].bist_cmp),
    .bc_bist_clear  (slice_bc[1].bist_clear),
    .bc_bist_done   (slice_bc[1].bist_done),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .col_data       (col_data[255:128]),
    .col_valid      (col_valid[31:16]),
    .col_tag        (col_tag[127:64])
  );

  cr_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[2]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (2'd2),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24]),
    .bc_lane_data   (slice_bc[2].lane_data),
    .bc_win_valid   (slice_bc[2].win_valid),
    .bc_win_len     (slice_bc[2].win_len),
    .bc_win_cur     (slice_bc[2].win_cur),
    .bc_win_nxt     (slice_bc[2].win_nxt),
    .bc_win_nxt_en  (slice_bc[2].win_nxt_en),
    .bc_row_done    (slice_bc[2].row_done),
    .bc_row_last    (slice_bc[2].row_last),
    .bc_row_addr    (slice_bc[2].row_addr),
    .bc_stage_bank  (slice_bc[2].stage_bank),
    .bc_stage_start (slice_bc[2].stage_start),
    .bc_map_valid   (slice_bc[2].map_valid),
    .bc_map_col     (slice_bc[2].map_col),
    .bc_map_off     (slice_bc[2].map_off),
    .bc_map_tag     (slice_bc[2].map_tag),
    .bc_map_en      (slice_bc[2].map_en),
    .bc_drain_valid (slice_bc[2].drain_valid),
    .bc_drain_bank  (slice_bc[2].drain_bank),
    .bc_drain_row   (slice_bc[2].drain_row),
    .bc_bist_valid  (slice_bc[2].bist_valid),
    .bc_bist_we     (slice_bc[2].bist_we),
    .bc_bist_addr   (slice_bc[2].bist_addr),
    .bc_bist_bg     (slice_bc[2].bist_bg),
    .bc_bist_inv    (slice_bc[2].bist_inv),
    .bc_bist_cmp    (slice_bc[2].bist_cmp),
    .bc_bist_clear  (slice_bc[2].bist_clear),
    .bc_bist_done   (slice_bc[2].bist_done),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .col_data       (col_data[383:256]),
    .col_valid      (col_valid[47:32]),
    .col_tag        (col_tag[191:128])
  );

  cr_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[3]),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (2'd3),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36]),
    .bc_lane_data   (slice_bc[3].lane_data),
    .bc_win_valid   (slice_bc[3].win_valid),
    .bc_win_len     (slice_bc[3].win_len),
    .bc_win_cur     (slice_bc[3].win_cur),
    .bc_win_nxt     (slice_bc[3].win_nxt),
    .bc_win_nxt_en  (slice_bc[3].win_nxt_en),
    .bc_row_done    (slice_bc[3].row_done),
    .bc_row_last    (slice_bc[3].row_last),
    .bc_row_addr    (slice_bc[3].row_addr),
    .bc_stage_bank  (slice_bc[3].stage_bank),
    .bc_stage_start (slice_bc[3].stage_start),
    .bc_map_valid   (slice_bc[3].map_valid),
    .bc_map_col     (slice_bc[3].map_col),
    .bc_map_off     (slice_bc[3].map_off),
    .bc_map_tag     (slice_bc[3].map_tag),
    .bc_map_en      (slice_bc[3].map_en),
    .bc_drain_valid (slice_bc[3].drain_valid),
    .bc_drain_bank  (slice_bc[3].drain_bank),
    .bc_drain_row   (slice_bc[3].drain_row),
    .bc_bist_valid  (slice_bc[3].bist_valid),
    .bc_bist_we     (slice_bc[3].bist_we),
    .bc_bist_addr   (slice_bc[3].bist_addr),
    .bc_bist_bg     (slice_bc[3].bist_bg),
    .bc_bist_inv    (slice_bc[3].bist_inv),
    .bc_bist_cmp    (slice_bc[3].bist_cmp),
    .bc_bist_clear  (slice_bc[3].bist_clear),
    .bc_bist_done   (slice_bc[3].bist_done),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .col_data       (col_data[511:384]),
    .col_valid      (col_valid[63:48]),
    .col_tag        (col_tag[255:192])
  );

endmodule
