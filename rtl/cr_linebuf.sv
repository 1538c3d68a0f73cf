// Line buffer

module cr_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  // activation port
  input  logic [255:0] act_data,
  input  logic         act_valid,
  input  logic         act_desc,
  output logic         act_ready,

  // descriptors
  output logic         desc_valid,
  output logic [49:0]  desc_fields,
  input  logic         desc_ready,
  output logic [21:0]  write_index,

  // fetch of the staging pass
  input  logic         pass_active,
  input  logic         fetch_pending,
  input  logic         fetch_valid,
  input  logic [9:0]   fetch_index,
  input  logic [9:0]   fetch_step_index,
  input  logic         fetch_parity,
  input  logic         fetch_start,
  input  logic [9:0]   fetch_start_index,
  input  logic [9:0]   fetch_start_last,
  input  logic [9:0]   last_index,
  output logic         fetch_ready,
  output logic [255:0] fetch_data,
  input  logic [21:0]  hold_target,

  // parity and injection
  input  logic         par_clear,
  output logic [7:0]   par_data_err,
  output logic [7:0]   par_addr_err,
  input  logic         inject_arm,
  input  logic [2:0]   inject_macro,
  input  logic         inject_data,
  input  logic         inject_addr,
  output logic         inject_applied,

  // MBIST
  input  logic         lb_valid,
  input  logic         lb_we,
  input  logic [7:0]   lb_addr,
  input  logic         lb_bg,
  input  logic         lb_inv,
  input  logic         lb_cmp,
  input  logic         lb_clear,
  output logic [7:0]   bist_fail,
  output logic [7:0]   bist_tested
);

  import cr_pkg::*;

  // pointer and FIFO next states, picked by the fetch request
  localparam int WRITE_BITS = 30;

  // input FIFO
  logic [1:0]        fifo_desc;
  logic              fifo_read;
  logic              fifo_write;
  logic [1:0]        fifo_count;
  logic              not_full;
  logic              take;
  logic              head_valid;
  logic              head_desc;
  logic [255:0]      head_data;
  logic [7:0]        load;
  logic [7:0]        load_entry;
  logic [7:0]        read_entry;
  logic [4:0]        fifo_next;
  logic [4:0]        fifo_take;
  logic [4:0]        fifo_hold;

  // pointers
  logic [9:0]        write_low;
  logic [9:0]        write_plus;
  logic              write_parity;
  logic              plus_parity;
  logic [9:0]        plus_step;
  logic [11:0]       write_high;
  logic              write_wrap;
  logic [21:0]       write_ptr;
  logic [9:0]        hold_ptr;
  logic              high_ahead;
  logic              high_same;
  logic              low_ahead;
  logic [9:0]        target_low;
  logic [9:0]        write_held;
  logic [8:0]        held;
  logic              space;

  // port decision
  logic [1:0][9:0]   write_next;
  logic [9:0]        hold_next;
  logic [1:0]        written_next;
  logic [1:0]        at_head_next;
  logic [1:0]        after_last_next;
  logic [1:0]        space_next;
  logic [1:0]        written_q;
  logic [1:0]        at_head_q;
  logic [1:0]        after_last_q;
  logic [1:0]        space_q;
  logic              write_q;
  logic [9:0]        hold_margin;
  logic              fetch_written;
  logic              fetch_at_head;
  logic              fetch_ahead;
  logic              after_last;
  logic              head_is_data;
  logic              write_allowed;
  logic              write_idle;
  logic              write_fetch;
  logic              write_through;
  logic [7:0]        idle_addr;
  logic [7:0]        fetch_addr;
  logic              idle_parity;
  logic              fetch_addr_parity;
  logic              reread;
  logic              write;
  logic              desc_pop;
  logic [1:0]        left_fetch;
  logic [1:0]        left_idle;
  logic [5:0]        count_fetch;
  logic [5:0]        count_idle;
  logic [22:0]       write_hold;
  logic [22:0]       write_step;
  logic [WRITE_BITS-1:0] write_on_fetch;
  logic [WRITE_BITS-1:0] write_on_idle;
  logic [WRITE_BITS-1:0] write_state;
  logic [3:0]        compare_hold;
  logic [3:0]        compare_ask;
  logic [3:0]        compare_state;

  // macro port
  logic [11:0]       idle_port;
  logic [11:0]       fetch_port;
  logic [7:0]        port_ce;
  logic [7:0]        port_we;
  logic [7:0][7:0]   port_addr;
  logic [7:0]        port_parity;
  logic [7:0]        port_check;
  logic [7:0]        ram_ce;
  logic [7:0]        ram_we;
  logic [7:0][7:0]   ram_addr;
  logic [7:0][33:0]  ram_wdata;
  logic [7:0][33:0]  ram_rdata;
  logic [255:0]      ram_beat;
  logic [7:0]        from_ram;
  logic [255:0]      through_data;

  // injection
  logic              inject_pending;
  logic [2:0]        inject_target;
  logic [7:0]        inject_data_hit;
  logic [7:0]        inject_addr_hit;

  // act_ready comes straight from registers, so no input delay reaches it
  assign act_ready = not_full && rst_n && !mbist_mode;
  assign take = act_valid && act_ready;

  // The FIFO is a ring of two entries, so a pop only moves the read pointer
  // and the late port decision never steers the 256 data bits.
  assign head_valid = (fifo_count != 2'd0);
  assign head_desc = fifo_desc[fifo_read];
  assign head_is_data = head_valid && !head_desc;
  assign desc_valid = head_valid && head_desc;
  assign desc_fields = {head_data[111:96],
                        head_data[72:64],
                        head_data[56:48],
                        head_data[36:32],
                        head_data[24:16],
                        head_data[1:0]};
  assign desc_pop = desc_valid && desc_ready;

  // prepare the FIFO count for both port decisions and both stream cycles
  assign left_fetch = fifo_count - {1'b0, desc_pop || write_fetch};
  assign left_idle = fifo_count - {1'b0, desc_pop || write_idle};
  assign count_fetch = {left_fetch + 2'd1, left_fetch == 2'd0, left_fetch, left_fetch != 2'd2};
  assign count_idle = {left_idle + 2'd1, left_idle == 2'd0, left_idle, left_idle != 2'd2};

  // The stream valid comes from an input late in the cycle, so it picks the
  // FIFO pointers last, with the reset values folded into both inputs.
  assign fifo_take = !rst_n ? 5'b00010
                   : act_ready ? {write_state[6], write_state[5:4], write_state[3], !fifo_write}
                   : {write_state[6], write_state[2:0], fifo_write};
  assign fifo_hold = !rst_n ? 5'b00010 : {write_state[6], write_state[2:0], fifo_write};

  cr_late_pick #(
    .WIDTH (5)
  ) u_take_pick (
    .select    (act_valid),
    .data_one  (fifo_take),
    .data_zero (fifo_hold),
    .q         (fifo_next)
  );

  always_ff @(posedge clk) begin
    {fifo_read, fifo_count, not_full, fifo_write} <= fifo_next;
  end

  // Load the free entry every cycle and let only the pointers follow
  // act_valid, so the late stream valid reaches four flops instead of the
  // 514 enables of the data. A free entry holds nothing that is read. Each
  // group of 32 data bits takes the load flag and both entry pointers from
  // its own copy, kept apart in synthesis, to bound the fanout of each.
  for (genvar m = 0; m < 8; m++) begin : gen_load
    cr_reg_copy #(
      .WIDTH (3)
    ) u_copy (
      .clk (clk),
      .d   ({fifo_next[1:0], fifo_next[4]}),
      .q   ({load[m], load_entry[m], read_entry[m]})
    );

    logic [1:0][31:0] entry_data;

    always_ff @(posedge clk) begin
      if (load[m]) begin
        entry_data[load_entry[m]] <= act_data[32*m +: 32];
      end
    end

    assign head_data[32*m +: 32] = entry_data[read_entry[m]];
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      fifo_desc[load_entry[0]] <= act_desc;
    end
  end

  // The buffer is full when 256 beats lie between the hold and write
  // pointers. The hold pointer is the lower of the target and the write
  // pointer, compared in two registered halves. It trails both by two
  // cycles, which only delays a release.
  assign held = write_ptr[8:0] - hold_ptr[8:0];

  // Count written beats in a low part that the late write decision steps,
  // and a high part that follows one cycle after the low part wraps.
  assign write_ptr = {write_high + {11'd0, write_wrap}, write_low};

  // Keep the next write pointer and both address parities in registers, so
  // the late write decision only selects them.
  assign plus_step = write_plus + 10'd1;

  // pointers and FIFO control after no write and after a write
  assign write_hold = {write_low, write_plus, write_parity, plus_parity, 1'b0};
  assign write_step = {write_plus, plus_step, plus_parity, ^plus_step[7:0], write_low == 10'h3ff};
  assign write_on_fetch = {write_fetch ? write_step : write_hold,
                           fifo_read ^ (desc_pop || write_fetch),
                           count_fetch};
  assign write_on_idle = {write_idle ? write_step : write_hold,
                          fifo_read ^ (desc_pop || write_idle),
                          count_idle};

  cr_late_pick #(
    .WIDTH (WRITE_BITS)
  ) u_write_pick (
    .select    (fetch_valid),
    .data_one  (write_on_fetch),
    .data_zero (write_on_idle),
    .q         (write_state)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= '0;
      write_plus <= 10'd1;
      write_parity <= 1'b0;
      plus_parity <= 1'b1;
      write_high <= '0;
      write_wrap <= 1'b0;
    end else begin
      {write_low, write_plus, write_parity, plus_parity, write_wrap} <= write_state[WRITE_BITS-1:7];
      if (write_wrap) begin
        write_high <= write_high + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ptr <= '0;
      high_ahead <= 1'b0;
      high_same <= 1'b1;
      low_ahead <= 1'b0;
      target_low <= '0;
      write_held <= '0;
    end else begin
      high_ahead <= (hold_target[21:11] > write_ptr[21:11]);
      high_same <= (hold_target[21:11] == write_ptr[21:11]);
      low_ahead <= (hold_target[10:0] > write_ptr[10:0]);
      target_low <= hold_target[9:0];
      write_held <= write_ptr[9:0];
      hold_ptr <= hold_next;
    end
  end

  assign hold_next = (high_ahead || (high_same && low_ahead)) ? write_held : target_low;

  assign write_index = write_ptr;

  // Compare next cycle's fetch candidate, last beat and hold pointer with
  // both possible write pointers, and register the results. The port
  // decision then only picks them by the write it made, instead of
  // subtracting after the late fetch request. Every compare is made for
  // each candidate and picked afterwards, since the start and the grant
  // are late.
  assign write_next[0] = write_low;
  assign write_next[1] = write_plus;

  for (genvar w = 0; w < 2; w++) begin : gen_next
    logic       same_behind;
    logic       step_behind;
    logic       start_behind;
    logic       last_ahead;
    logic       start_last_ahead;
    logic [8:0] held_gap;
    logic       last_after;
    logic       start_last_after;
    logic [1:0] start_pair;
    logic [1:0] same_pair;
    logic [1:0] step_pair;

    // a difference of 512 or more modulo 1024 is negative
    assign same_behind = ((fetch_index - write_next[w]) >= 10'd512);
    assign step_behind = ((fetch_step_index - write_next[w]) >= 10'd512);
    assign start_behind = ((fetch_start_index - write_next[w]) >= 10'd512);
    assign last_ahead = ((write_next[w] - last_index) < 10'd512);
    assign start_last_ahead = ((write_next[w] - fetch_start_last) < 10'd512);
    assign held_gap = write_next[w][8:0] - hold_next[8:0];

    // prepare the compares with and without a grant
    assign start_pair = {start_behind, fetch_start_index == write_next[w]};
    assign same_pair = {same_behind, fetch_index == write_next[w]};
    assign step_pair = {step_behind, fetch_step_index == write_next[w]};
    assign compare_hold[2*w +: 2] = fetch_start ? start_pair : same_pair;
    assign compare_ask[2*w +: 2] = fetch_start ? start_pair : (fetch_ready ? step_pair : same_pair);

    assign {written_next[w], at_head_next[w]} = compare_state[2*w +: 2];

    assign last_after = last_ahead && (write_next[w] != last_index);
    assign start_last_after = start_last_ahead && (write_next[w] != fetch_start_last);
    assign after_last_next[w] = fetch_start ? start_last_after : last_after;
    assign space_next[w] = (held_gap != 9'h100);
  end

  cr_late_pick #(
    .WIDTH (4)
  ) u_compare_pick (
    .select    (fetch_valid),
    .data_one  (compare_ask),
    .data_zero (compare_hold),
    .q         (compare_state)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      space_q <= 2'b11;
    end else begin
      write_q <= write;
      space_q <= space_next;
    end
    written_q <= written_next;
    at_head_q <= at_head_next;
    after_last_q <= after_last_next;
  end

  assign fetch_written = written_q[write_q];
  assign fetch_at_head = at_head_q[write_q];
  assign fetch_ahead = !fetch_written && !fetch_at_head;
  assign after_last = after_last_q[write_q];
  assign space = space_q[write_q];

  // Re-read first, then a write that the staging pass cannot need later.
  // Both outcomes of the port are prepared from registers, and the late
  // fetch request only picks one, because it comes from the window logic
  // and the macro pins lie on both sides of the die. With a fetch, the
  // head is written unless the fetch is a re-read.
  assign write_allowed = !pass_active || !fetch_pending || fetch_ahead || after_last;
  assign write_idle = head_is_data && space && write_allowed;
  assign write_fetch = head_is_data && space && !fetch_written;
  assign write_through = head_is_data && space && fetch_at_head;
  assign fetch_ready = fetch_written || write_through;

  // The picks are kept modules, so that synthesis cannot fold the late
  // request back into the logic ahead of them.
  cr_late_pick #(
    .WIDTH (2)
  ) u_decision (
    .select    (fetch_valid),
    .data_one  ({write_fetch, fetch_written}),
    .data_zero ({write_idle, 1'b0}),
    .q         ({write, reread})
  );

  assign idle_addr = write_idle ? write_ptr[7:0] : fetch_index[7:0];
  assign fetch_addr = write_fetch ? write_ptr[7:0] : fetch_index[7:0];
  assign idle_parity = write_idle ? write_parity : fetch_parity;
  assign fetch_addr_parity = write_fetch ? write_parity : fetch_parity;
  assign idle_port = {write_idle, write_idle, idle_addr, idle_parity, 1'b0};
  assign fetch_port = {write_fetch || fetch_written, write_fetch, fetch_addr, fetch_addr_parity, fetch_written};

  // one pick beside each macro's collar
  for (genvar m = 0; m < 8; m++) begin : gen_port
    cr_late_pick #(
      .WIDTH (12)
    ) u_pick (
      .select    (fetch_valid),
      .data_one  (fetch_port),
      .data_zero (idle_port),
      .q         ({port_ce[m], port_we[m], port_addr[m], port_parity[m], port_check[m]})
    );
  end

  // Keep every FIFO head for one cycle. The packer takes it only after a
  // write-through, which leaves the enable off the late grant.
  always_ff @(posedge clk) begin
    through_data <= head_data;
  end

  // Each macro's word is picked by its own copy of the re-read flag, kept
  // apart in synthesis, so that the flag needs no tree across the die.
  for (genvar m = 0; m < 8; m++) begin : gen_fetch
    cr_reg_copy u_from_ram (
      .clk (clk),
      .d   (reread),
      .q   (from_ram[m])
    );

    assign fetch_data[32*m +: 32] = from_ram[m] ? ram_beat[32*m +: 32] : through_data[32*m +: 32];
  end

  // arm an injection for the next write of the chosen macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_applied <= 1'b0;
    end else begin
      inject_applied <= write && inject_pending && !inject_arm;
      if (inject_arm) begin
        inject_pending <= 1'b1;
      end else if (write) begin
        inject_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_target <= inject_macro;
    end
  end

  // The kind bits are taken live from the node, which clears them when a
  // reset drops the request.
  for (genvar m = 0; m < 8; m++) begin : gen_inject
    assign inject_data_hit[m] = inject_pending && !inject_arm && (inject_target == 3'(m)) && inject_data;
    assign inject_addr_hit[m] = inject_pending && !inject_arm && (inject_target == 3'(m)) && inject_addr;
  end

  // check the hold rule
  assign hold_margin = fetch_index - hold_ptr;

  // Judge nothing before the first reset, since a gate-level run may start
  // from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!write || (held != 9'h100))
        else $error("line-buffer write over a held beat");
      assert (!fetch_pending || (fetch_written == ((fetch_index - write_ptr[9:0]) >= 10'd512)))
        else $error("registered fetch compare out of step");
      assert (!pass_active || (after_last == (((write_ptr[9:0] - last_index) < 10'd512) && (write_ptr[9:0] != last_index))))
        else $error("registered last-beat compare out of step");
      assert (space == (held != 9'h100))
        else $error("registered space flag out of step");
      assert (!reread || (hold_margin < 10'd512))
        else $error("line-buffer re-read of a released beat %0d", fetch_index);
      assert ((write_plus == write_low + 10'd1) && (write_parity == ^write_low[7:0]) && (plus_parity == ^write_plus[7:0]))
        else $error("registered write pointer copies out of step");
      assert (!reread || (fetch_parity == ^fetch_index[7:0]))
        else $error("registered fetch parity out of step");
      assert (!take || (fifo_count != 2'd2))
        else $error("input FIFO overflow");
    end
  end

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[0]),
    .func_we      (port_we[0]),
    .func_addr    (port_addr[0]),
    .func_addr_parity (port_parity[0]),
    .func_wdata   (head_data[32*0 +: 32]),
    .func_check   (port_check[0]),
    .inject_data  (inject_data_hit[0]),
    .inject_addr  (inject_addr_hit[0]),
    .func_rdata   (ram_beat[32*0 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[0]),
    .par_addr_err (par_addr_err[0]),
    .bist_fail    (bist_fail[0]),
    .bist_tested  (bist_tested[0]),
    .ram_ce       (ram_ce[0]),
    .ram_we       (ram_we[0]),
    .ram_addr     (ram_addr[0]),
    .ram_wdata    (ram_wdata[0]),
    .ram_rdata    (ram_rdata[0])
  );

  cr_sram_256x34 u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[1]),
    .func_we      (port_we[1]),
    .func_addr    (port_addr[1]),
    .func_addr_parity (port_parity[1]),
    .func_wdata   (head_data[32*1 +: 32]),
    .func_check   (port_check[1]),
    .inject_data  (inject_data_hit[1]),
    .inject_addr  (inject_addr_hit[1]),
    .func_rdata   (ram_beat[32*1 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[1]),
    .par_addr_err (par_addr_err[1]),
    .bist_fail    (bist_fail[1]),
    .bist_tested  (bist_tested[1]),
    .ram_ce       (ram_ce[1]),
    .ram_we       (ram_we[1]),
    .ram_addr     (ram_addr[1]),
    .ram_wdata    (ram_wdata[1]),
    .ram_rdata    (ram_rdata[1])
  );

  cr_sram_256x34 u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[2]),
    .func_we      (port_we[2]),
    .func_addr    (port_addr[2]),
    .func_addr_parity (port_parity[2]),
    .func_wdata   (head_data[32*2 +: 32]),
    .func_check   (port_check[2]),
    .inject_data  (inject_data_hit[2]),
    .inject_addr  (inject_addr_hit[2]),
    .func_rdata   (ram_beat[32*2 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[2]),
    .par_addr_err (par_addr_err[2]),
    .bist_fail    (bist_fail[2]),
    .bist_tested  (bist_tested[2]),
    .ram_ce       (ram_ce[2]),
    .ram_we       (ram_we[2]),
    .ram_addr     (ram_addr[2]),
    .ram_wdata    (ram_wdata[2]),
    .ram_rdata    (ram_rdata[2])
  );

  cr_sram_256x34 u_ram2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[3]),
    .func_we      (port_we[3]),
    .func_addr    (port_addr[3]),
    .func_addr_parity (port_parity[3]),
    .func_wdata   (head_data[32*3 +: 32]),
    .func_check   (port_check[3]),
    .inject_data  (inject_data_hit[3]),
    .inject_addr  (inject_addr_hit[3]),
    .func_rdata   (ram_beat[32*3 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[3]),
    .par_addr_err (par_addr_err[3]),
    .bist_fail    (bist_fail[3]),
    .bist_tested  (bist_tested[3]),
    .ram_ce       (ram_ce[3]),
    .ram_we       (ram_we[3]),
    .ram_addr     (ram_addr[3]),
    .ram_wdata    (ram_wdata[3]),
    .ram_rdata    (ram_rdata[3])
  );

  cr_sram_256x34 u_ram3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[4]),
    .func_we      (port_we[4]),
    .func_addr    (port_addr[4]),
    .func_addr_parity (port_parity[4]),
    .func_wdata   (head_data[32*4 +: 32]),
    .func_check   (port_check[4]),
    .inject_data  (inject_data_hit[4]),
    .inject_addr  (inject_addr_hit[4]),
    .func_rdata   (ram_beat[32*4 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[4]),
    .par_addr_err (par_addr_err[4]),
    .bist_fail    (bist_fail[4]),
    .bist_tested  (bist_tested[4]),
    .ram_ce       (ram_ce[4]),
    .ram_we       (ram_we[4]),
    .ram_addr     (ram_addr[4]),
    .ram_wdata    (ram_wdata[4]),
    .ram_rdata    (ram_rdata[4])
  );

  cr_sram_256x34 u_ram4 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[5]),
    .func_we      (port_we[5]),
    .func_addr    (port_addr[5]),
    .func_addr_parity (port_parity[5]),
    .func_wdata   (head_data[32*5 +: 32]),
    .func_check   (port_check[5]),
    .inject_data  (inject_data_hit[5]),
    .inject_addr  (inject_addr_hit[5]),
    .func_rdata   (ram_beat[32*5 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[5]),
    .par_addr_err (par_addr_err[5]),
    .bist_fail    (bist_fail[5]),
    .bist_tested  (bist_tested[5]),
    .ram_ce       (ram_ce[5]),
    .ram_we       (ram_we[5]),
    .ram_addr     (ram_addr[5]),
    .ram_wdata    (ram_wdata[5]),
    .ram_rdata    (ram_rdata[5])
  );

  cr_sram_256x34 u_ram5 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[6]),
    .func_we      (port_we[6]),
    .func_addr    (port_addr[6]),
    .func_addr_parity (port_parity[6]),
    .func_wdata   (head_data[32*6 +: 32]),
    .func_check   (port_check[6]),
    .inject_data  (inject_data_hit[6]),
    .inject_addr  (inject_addr_hit[6]),
    .func_rdata   (ram_beat[32*6 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[6]),
    .par_addr_err (par_addr_err[6]),
    .bist_fail    (bist_fail[6]),
    .bist_tested  (bist_tested[6]),
    .ram_ce       (ram_ce[6]),
    .ram_we       (ram_we[6]),
    .ram_addr     (ram_addr[6]),
    .ram_wdata    (ram_wdata[6]),
    .ram_rdata    (ram_rdata[6])
  );

  cr_sram_256x34 u_ram6 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (ram_rdata[6])
  );

  cr_collar #(
    .ADDR_PARITY_IN (1'b1)
  ) u_collar7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .func_ce      (port_ce[7]),
    .func_we      (port_we[7]),
    .func_addr    (port_addr[7]),
    .func_addr_parity (port_parity[7]),
    .func_wdata   (head_data[32*7 +: 32]),
    .func_check   (port_check[7]),
    .inject_data  (inject_data_hit[7]),
    .inject_addr  (inject_addr_hit[7]),
    .func_rdata   (ram_beat[32*7 +: 32]),
    .bist_valid   (lb_valid),
    .bist_we      (lb_we),
    .bist_addr    (lb_addr),
    .bist_bg      (lb_bg),
    .bist_inv     (lb_inv),
    .bist_cmp     (lb_cmp),
    .bist_clear   (lb_clear),
    .par_clear    (par_clear),
    .par_data_err (par_data_err[7]),
    .par_addr_err (par_addr_err[7]),
    .bist_fail    (bist_fail[7]),
    .bist_tested  (bist_tested[7]),
    .ram_ce       (ram_ce[7]),
    .ram_we       (ram_we[7]),
    .ram_addr     (ram_addr[7]),
    .ram_wdata    (ram_wdata[7]),
    .ram_rdata    (ram_rdata[7])
  );

  cr_sram_256x34 u_ram7 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (ram_rdata[7])
  );

endmodule
