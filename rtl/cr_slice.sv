// Column slice

module cr_slice (
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic [1:0]                   slice_id,
  input  logic                         mbist_mode,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [11:0]                  scan_in,
  output logic [11:0]                  scan_out,
  input  logic [cr_pkg::LANE_BITS-1:0] bc_lane_data,
  input  logic                         bc_win_valid,
  input  logic [5:0]                   bc_win_len,
  input  logic [7:0]                   bc_win_cur,
  input  logic [9:0]                   bc_win_nxt,
  input  logic                         bc_win_nxt_en,
  input  logic                         bc_row_done,
  input  logic                         bc_row_last,
  input  logic [7:0]                   bc_row_addr,
  input  logic                         bc_stage_bank,
  input  logic                         bc_stage_start,
  input  logic                         bc_map_valid,
  input  logic [5:0]                   bc_map_col,
  input  logic [7:0]                   bc_map_off,
  input  logic [3:0]                   bc_map_tag,
  input  logic                         bc_map_en,
  input  logic                         bc_drain_valid,
  input  logic                         bc_drain_bank,
  input  logic [7:0]                   bc_drain_row,
  input  logic                         bc_bist_valid,
  input  logic                         bc_bist_we,
  input  logic [7:0]                   bc_bist_addr,
  input  logic                         bc_bist_bg,
  input  logic                         bc_bist_inv,
  input  logic                         bc_bist_cmp,
  input  logic                         bc_bist_clear,
  input  logic                         bc_bist_done,
  input  logic [7:0]                   ring_in_data,
  input  logic                         ring_in_valid,
  output logic [7:0]                   ring_out_data,
  output logic                         ring_out_valid,
  output logic [127:0]                 col_data,
  output logic [15:0]                  col_valid,
  output logic [63:0]                  col_tag
);

  import cr_pkg::*;

  logic                 rst_q;
  logic [LANE_BITS-1:0] lane_data_q;
  logic                 row_done_q;
  logic                 row_last_q;
  logic [7:0]           row_addr_q;
  logic                 stage_bank_q;
  logic                 stage_start_q;
  logic                 drain_valid_q;
  logic                 drain_bank_q;
  logic [7:0]           drain_row_q;
  logic                 bist_valid_q;
  logic                 bist_we_q;
  logic [7:0]           bist_addr_q;
  logic                 bist_bg_q;
  logic                 bist_inv_q;
  logic                 bist_cmp_q;
  logic                 bist_clear_q;
  logic                 bist_done_q;

  logic                 map_hit;
  logic                 stage_clk;
  logic                 drain_a_clk;
  logic                 drain_b_clk;
  logic                 copy_map;

  logic                 write_load;
  logic                 write_valid;
  logic                 write_bank;
  logic [7:0]           write_addr;
  logic [127:0]         write_row;
  logic                 write_a;
  logic                 write_b;
  logic                 read_a;
  logic                 read_b;
  logic                 read_valid;
  logic                 read_bank;
  logic [127:0]         rdata_a;
  logic [127:0]         rdata_b;

  logic                 inject_arm;
  logic [2:0]           inject_macro;
  logic                 inject_data;
  logic                 inject_addr;
  logic                 inject_armed;
  logic [2:0]           inject_target;
  logic [7:0]           inject_data_hit;
  logic [7:0]           inject_addr_hit;
  logic                 inject_applied;
  logic                 par_clear;
  logic                 err_clear;

  logic [7:0]           par_data_err;
  logic [7:0]           par_addr_err;
  logic [7:0]           bist_fail;
  logic [7:0]           bist_tested;

  logic [7:0]           reg_addr;
  logic [7:0]           reg_wdata;
  logic                 reg_write;
  logic [7:0]           reg_rdata;
  logic                 ring_ready;

  logic                 scan_unused;
  logic                 clear_unused;

  // Chains are stitched after synthesis.
  assign scan_out = '0;
  assign scan_unused = scan_en ^ (^scan_in);

  // register the slice reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Slice input register. The window and map fields are taken at the same
  // edge by the lane and map registers of the columns, so they are not
  // repeated here.
  always_ff @(posedge clk) begin
    lane_data_q <= bc_lane_data;
    row_addr_q <= bc_row_addr;
    stage_bank_q <= bc_stage_bank;
    drain_bank_q <= bc_drain_bank;
    drain_row_q <= bc_drain_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_done_q <= 1'b0;
      row_last_q <= 1'b0;
      stage_start_q <= 1'b0;
      drain_valid_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q <= 1'b0;
      bist_inv_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      row_done_q <= bc_row_done;
      row_last_q <= bc_row_last;
      stage_start_q <= bc_stage_start;
      drain_valid_q <= bc_drain_valid;
      bist_valid_q <= bc_bist_valid;
      bist_we_q <= bc_bist_we;
      bist_addr_q <= bc_bist_addr;
      bist_bg_q <= bc_bist_bg;
      bist_inv_q <= bc_bist_inv;
      bist_cmp_q <= bc_bist_cmp;
      bist_clear_q <= bc_bist_clear;
      bist_done_q <= bc_bist_done;
    end
  end

  // decode the map column
  assign map_hit = bc_map_valid && (bc_map_col[5:4] == slice_id);

  // gate the staging map
  cr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (bc_stage_start || !rst_q),
    .test_enable (scan_mode),
    .gated_clk   (stage_clk)
  );

  // gate the drain maps
  assign write_load = row_done_q && !mbist_mode;
  assign copy_map = write_load && row_last_q;

  cr_clock_gate u_drain_a_gate (
    .clk         (clk),
    .enable      ((copy_map && !stage_bank_q) || !rst_q),
    .test_enable (scan_mode),
    .gated_clk   (drain_a_clk)
  );

  cr_clock_gate u_drain_b_gate (
    .clk         (clk),
    .enable      ((copy_map && stage_bank_q) || !rst_q),
    .test_enable (scan_mode),
    .gated_clk   (drain_b_clk)
  );

  // columns
  for (genvar column = 0; column < SLICE_COLUMNS; column++) begin : gen_column
    cr_column u_column (
      .clk         (clk),
      .rst_n       (rst_q),
      .scan_mode   (scan_mode),
      .stage_clk   (stage_clk),
      .drain_a_clk (drain_a_clk),
      .drain_b_clk (drain_b_clk),
      .map_load    (map_hit && (bc_map_col[3:0] == 4'(column))),
      .map_off     (bc_map_off),
      .map_tag     (bc_map_tag),
      .map_en      (bc_map_en),
      .stage_load  (bc_stage_start),
      .win_valid   (bc_win_valid),
      .win_len     (bc_win_len),
      .win_cur     (bc_win_cur),
      .win_nxt     (bc_win_nxt),
      .win_nxt_en  (bc_win_nxt_en),
      .stage_start (stage_start_q),
      .lane_data   (lane_data_q),
      .row_done    (write_load),
      .write_byte  (write_row[8*column +: 8]),
      .read_valid  (read_valid),
      .read_bank   (read_bank),
      .read_byte_a (rdata_a[8*column +: 8]),
      .read_byte_b (rdata_b[8*column +: 8]),
      .col_valid   (col_valid[column]),
      .col_tag     (col_tag[4*column +: 4]),
      .col_data    (col_data[8*column +: 8])
    );
  end

  // load the write register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_bank <= stage_bank_q;
      write_addr <= row_addr_q;
    end
  end

  // select write or drain read
  assign write_a = write_valid && !write_bank;
  assign write_b = write_valid && write_bank;
  assign read_a = drain_valid_q && !drain_bank_q;
  assign read_b = drain_valid_q && drain_bank_q;

  // Judge nothing before the first reset, since a gate-level run may start
  // from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      assert (!((write_a && read_a) || (write_b && read_b)))
        else $error("staging write and drain read in bank %0d at once", write_bank);
    end
  end

  // track the read beside the macros
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_valid_q && !mbist_mode;
    end
    read_bank <= drain_bank_q;
  end

  // staging banks
  cr_bank u_bank_a (
    .clk          (clk),
    .rst_n        (rst_q),
    .mbist_mode   (mbist_mode),
    .func_ce      (write_a || read_a),
    .func_we      (write_a),
    .func_addr    (write_a ? write_addr : drain_row_q),
    .func_wdata   (write_row),
    .inject_data  (inject_data_hit[3:0]),
    .inject_addr  (inject_addr_hit[3:0]),
    .func_rdata   (rdata_a),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_bg      (bist_bg_q),
    .bist_inv     (bist_inv_q),
    .bist_cmp     (bist_cmp_q),
    .bist_clear   (bist_clear_q),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[3:0]),
    .par_addr_err (par_addr_err[3:0]),
    .bist_fail    (bist_fail[3:0]),
    .bist_tested  (bist_tested[3:0])
  );

  cr_bank u_bank_b (
    .clk          (clk),
    .rst_n        (rst_q),
    .mbist_mode   (mbist_mode),
    .func_ce      (write_b || read_b),
    .func_we      (write_b),
    .func_addr    (write_b ? write_addr : drain_row_q),
    .func_wdata   (write_row),
    .inject_data  (inject_data_hit[7:4]),
    .inject_addr  (inject_addr_hit[7:4]),
    .func_rdata   (rdata_b),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_bg      (bist_bg_q),
    .bist_inv     (bist_inv_q),
    .bist_cmp     (bist_cmp_q),
    .bist_clear   (bist_clear_q),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[7:4]),
    .par_addr_err (par_addr_err[7:4]),
    .bist_fail    (bist_fail[7:4]),
    .bist_tested  (bist_tested[7:4])
  );

  // Arm on inject_arm and mark the target macro on the next row write to its
  // bank. The kinds are taken live from the node, which clears them when a
  // reset drops the request.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      inject_armed <= 1'b0;
      inject_data_hit <= '0;
      inject_addr_hit <= '0;
      inject_applied <= 1'b0;
    end else begin
      inject_data_hit <= '0;
      inject_addr_hit <= '0;
      inject_applied <= 1'b0;
      if (inject_arm) begin
        inject_armed <= 1'b1;
      end else if (inject_armed && write_load && (stage_bank_q == inject_target[2])) begin
        inject_armed <= 1'b0;
        inject_data_hit[inject_target] <= inject_data;
        inject_addr_hit[inject_target] <= inject_addr;
        inject_applied <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_target <= inject_macro;
    end
  end

  // ring node and registers
  cr_ring_node u_ring_node (
    .ring_clk  (ring_clk),
    .rst_n     (ring_ready),
    .node      ({1'b0, slice_id} + 3'd1),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_write (reg_write),
    .reg_rdata (reg_rdata)
  );

  cr_node_regs u_node_regs (
    .ring_clk       (ring_clk),
    .clk            (clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_q),
    .scan_mode      (scan_mode),
    .id             (RING_ID_SLICE + {6'd0, slice_id}),
    .mbist_mode     (mbist_mode),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_write      (reg_write),
    .reg_rdata      (reg_rdata),
    .desc_err       (5'd0),
    .par_data_err   (par_data_err),
    .par_addr_err   (par_addr_err),
    .bist_fail      (bist_fail),
    .bist_tested    (bist_tested),
    .bist_running   (bist_valid_q),
    .bist_done      (bist_done_q),
    .par_clear      (par_clear),
    .err_clear      (err_clear),
    .inject_arm     (inject_arm),
    .inject_macro   (inject_macro),
    .inject_data    (inject_data),
    .inject_addr    (inject_addr),
    .inject_applied (inject_applied),
    .ready          (ring_ready)
  );

  // The slice has no ERROR register of its own.
  assign clear_unused = err_clear;

endmodule
