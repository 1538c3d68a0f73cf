// Staging sequencer

module cr_stage_seq (
  input  logic        clk,
  input  logic        rst_n,

  // next pass
  input  logic        pass_valid,
  input  logic        map_loaded,
  output logic        pass_take,
  input  logic [21:0] pass_set_base,
  input  logic [13:0] pass_first,
  input  logic [9:0]  pass_first_index,
  input  logic [8:0]  pass_row_end_beat,
  input  logic [13:0] pass_next_first,
  input  logic [13:0] pass_next_end,
  input  logic [7:0]  pass_lo,
  input  logic [8:0]  pass_stride,
  input  logic [8:0]  pass_width,
  input  logic [8:0]  pass_rows,
  input  logic        pass_dense,
  input  logic [8:0]  pass_last_beat,
  input  logic [9:0]  pass_last_index,
  input  logic        pass_set_last,
  input  logic        pass_group_last,
  input  logic [21:0] pass_group_end,

  // banks
  input  logic [1:0]  bank_free,
  output logic        stage_done,
  output logic [7:0]  stage_last_row,

  // dropped groups
  input  logic        release_valid,
  input  logic [21:0] release_end,
  output logic        busy,

  // line buffer
  output logic        pass_active,
  output logic        fetch_pending,
  output logic        fetch_valid,
  output logic [9:0]  fetch_index,
  output logic [9:0]  fetch_step_index,
  output logic        fetch_parity,
  output logic [9:0]  last_index,
  input  logic        fetch_ready,
  output logic [21:0] hold_target,

  // lane packer
  input  logic [2:0]  pack_count,
  input  logic [8:0]  head_index,
  input  logic [8:0]  second_index,
  input  logic        second_follows,
  output logic        pack_push,
  output logic [8:0]  pack_index,
  output logic        pack_pop_head,
  output logic        pack_pop_second,
  output logic        pack_flush,
  output logic        pack_shift_load,
  output logic [4:0]  pack_shift_next,

  // broadcast fields
  output logic        win_valid,
  output logic [5:0]  win_len,
  output logic [7:0]  win_cur,
  output logic [9:0]  win_nxt,
  output logic        win_nxt_en,
  output logic        row_done,
  output logic        row_last,
  output logic [7:0]  row_addr,
  output logic        stage_bank,
  output logic        stage_start
);

  import cr_pkg::*;

  localparam logic [6:0] LANES = 7'(NUM_LANES);

  // pass constants
  logic        active;
  logic        bank;
  logic        next_bank;
  logic [21:0] set_base;
  logic [7:0]  lo;
  logic [8:0]  stride;
  logic [9:0]  stride_two;
  logic [8:0]  width;
  logic [9:0]  stride_width;
  logic [9:0]  lo_stride;
  logic        dense;
  logic [8:0]  last_beat;
  logic        set_last;
  logic        group_last;
  logic [21:0] group_end;
  logic [7:0]  last_row;

  // Window state: the need pointer, its distances to the end of this row, to
  // the next row and its end and to the row after, and the next two row
  // starts. The distances are kept in registers so that no adder comes
  // before the compares.
  logic [13:0] need;
  logic [6:0]  room;
  logic [6:0]  len_one;
  logic [6:0]  len_two;
  logic [8:0]  to_next;
  logic [8:0]  row_rest;
  logic [9:0]  next_end;
  logic [9:0]  after_next;
  logic [13:0] next_start;
  logic [13:0] after_start;
  logic [7:0]  row;
  logic [7:0]  row_next;
  logic [7:0]  rows_left;
  logic [7:0]  rows_after;
  logic        next_in;
  logic        done_only;

  // fetch state
  logic        fetch_on;
  logic [8:0]  candidate;
  logic [8:0]  fetch_end;
  logic [13:0] fetch_next;
  logic [13:0] fetch_next_end;
  logic [13:0] fetch_after;
  logic [9:0]  index_plus;
  logic [9:0]  jump_index;
  logic [7:0]  fetch_rows;
  logic        fetched;
  logic        fetch_jump;
  logic        fetch_last;

  // fetch next states, flags first
  localparam int FETCH_BITS = 101;
  logic [FETCH_BITS-1:0] fetch_hold;
  logic [FETCH_BITS-1:0] fetch_step;
  logic [FETCH_BITS-1:0] fetch_ask;
  logic [FETCH_BITS-1:0] fetch_state;

  // window terms
  logic        start;
  logic [4:0]  offset;
  logic [8:0]  beat;
  logic [6:0]  room_two;
  logic [6:0]  len_one_new;
  logic [6:0]  len_two_new;
  logic [6:0]  room_one_new;
  logic [6:0]  room_two_new;
  logic [6:0]  room_next;
  logic [6:0]  room_after;
  logic [6:0]  room_new;
  logic [1:0]  pops_new;
  logic [1:0]  pops_one_one;
  logic [1:0]  pops_one_two;
  logic [1:0]  pops_both;
  logic [1:0]  pops_reach_one;
  logic [1:0]  pops_reach_two;
  logic [1:0]  pops_jump;
  logic [6:0]  len_one_after_one;
  logic [6:0]  len_two_after_one;
  logic [6:0]  len_one_after_two;
  logic [6:0]  len_two_after_two;
  logic [5:0]  len;
  logic        crosses;
  logic        head_ok;
  logic        second_ok;
  logic        row_needs;
  logic        next_needs;
  logic        need_second;
  logic        present;
  logic        row_complete;
  logic        next_complete;
  logic        reaches_next;
  logic        both;
  logic        ends_here;
  logic        ends_pair;
  logic [13:0] end_one;
  logic [13:0] end_two;
  logic [5:0]  low_one;
  logic [6:0]  low_two;
  logic [8:0]  beat_one;
  logic [8:0]  beat_two;
  logic [13:0] after_start_next;
  logic [13:0] after_start_two;
  logic [9:0]  after_width;
  logic [9:0]  after_stride;
  logic [8:0]  to_next_one;
  logic [8:0]  to_next_two;
  logic [8:0]  row_rest_one;
  logic [8:0]  row_rest_two;
  logic [9:0]  next_end_one;
  logic [9:0]  next_end_two;
  logic [9:0]  after_next_one;
  logic [9:0]  after_next_two;
  logic [9:0]  after_width_one;
  logic [9:0]  after_width_two;
  logic [9:0]  after_stride_one;
  logic [9:0]  after_stride_two;
  logic [13:0] need_new;
  logic [8:0]  to_next_new;
  logic [8:0]  row_rest_new;
  logic [9:0]  next_end_new;
  logic [9:0]  after_next_new;
  logic        pop_head;
  logic        pop_second;
  logic        window_sure;
  logic [1:0]  pops_open;
  logic [1:0]  pops_pair;
  logic [1:0]  pops_bound;
  logic [3:0]  queue_base;
  logic        pop_one;
  logic        pop_two;
  logic [1:0]  pops_ready;
  logic [21:0] hold_next;
  logic        group_done;
  logic [9:0]  step_low;
  logic        step_valid;
  logic [21:0] hold_step;
  logic [21:0] hold_move;

  // add in two halves, the upper half picked by the lower carry
  function automatic logic [13:0] split_sum(input logic [13:0] a, input logic [13:0] b);
    logic [7:0] low;
    logic [6:0] high_zero;
    logic [6:0] high_one;

    low = {1'b0, a[6:0]} + {1'b0, b[6:0]};
    high_zero = a[13:7] + b[13:7];
    high_one = a[13:7] - ~b[13:7];
    return {low[7] ? high_one : high_zero, low[6:0]};
  endfunction

  // window lengths for a given room, kept in registers beside the room
  function automatic logic [6:0] lanes_within(input logic [6:0] space);
    return (LANES < space) ? LANES : space;
  endfunction

  // head-beat pops that the fetch credit may count
  function automatic logic [1:0] pops_at(input logic [9:0] distance, input logic [6:0] space);
    return {(LANES >= space + 7'd32) && (distance >= {3'd0, space + 7'd32}),
            (LANES >= space) && (distance >= {3'd0, space})};
  endfunction

  // start a pass once the previous one has staged, its map is in and its bank is free
  assign start = pass_valid && map_loaded && !active && bank_free[next_bank];
  assign pass_take = start;
  assign busy = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        next_bank <= !next_bank;
      end else if (row_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= next_bank;
      set_base <= pass_set_base;
      lo <= pass_lo;
      stride <= pass_stride;
      stride_two <= {pass_stride, 1'b0};
      width <= pass_width;
      stride_width <= {1'b0, pass_stride} + {1'b0, pass_width};
      lo_stride <= {2'd0, pass_lo} + {1'b0, pass_stride};
      dense <= pass_dense;
      last_beat <= pass_last_beat;
      last_index <= pass_last_index;
      set_last <= pass_set_last;
      group_last <= pass_group_last;
      group_end <= pass_group_end;
      last_row <= 8'(pass_rows - 9'd1);
    end
  end

  // window position within the two head beats
  assign offset = need[4:0];
  assign beat = need[13:5];
  assign room_two = room + 7'd32;
  assign crosses = (LANES > room);

  // The queue holds only fetched beats from beat h on, in fetch order, so a
  // beat at the head is beat h, and the second is h + 1 when it follows it.
  assign head_ok = (pack_count != 3'd0);
  assign second_ok = (pack_count >= 3'd2) && second_follows;

  // A dense pass needs every beat up to its last. In a sparse pass the rows
  // are at least a beat apart, so only this row or the next can need beat h + 1.
  assign row_needs = (row_rest > {2'd0, room});
  assign next_needs = next_in && (to_next < {2'd0, room_two}) && (next_end > {3'd0, room});
  assign need_second = crosses && (dense ? (beat < last_beat) : (row_needs || next_needs));

  assign present = active && !done_only && head_ok && (second_ok || !need_second);
  assign len = second_ok ? len_two[5:0] : len_one[5:0];

  // Compare against both window lengths and pick once the second beat is known.
  assign row_complete = second_ok ? (row_rest <= {2'd0, len_two}) : (row_rest <= {2'd0, len_one});
  assign next_complete = next_in && (second_ok ? (next_end <= {3'd0, len_two}) : (next_end <= {3'd0, len_one}));
  assign reaches_next = second_ok ? ({2'd0, len_two} > to_next) : ({2'd0, len_one} > to_next);
  assign both = row_complete && next_complete;
  assign ends_here = row_complete && !next_in;
  assign ends_pair = both && (rows_left == 8'd1);

  // Prepare every candidate from registers. The window end adds the length
  // to the byte offset and steps the beat by the carry.
  assign low_one = 6'({2'd0, offset} + len_one);
  assign low_two = {2'd0, offset} + len_two;
  assign beat_one = beat + 9'd1;
  assign beat_two = beat + 9'd2;
  assign end_one = {low_one[5] ? beat_one : beat, low_one[4:0]};
  assign end_two = {low_two[6] ? beat_two : (low_two[5] ? beat_one : beat), low_two[4:0]};
  assign after_start_next = split_sum(after_start, {5'd0, stride});
  assign after_start_two = split_sum(after_start, {4'd0, stride_two});
  assign after_width = after_next + {1'b0, width};
  assign after_stride = after_next + {1'b0, stride};
  assign to_next_one = to_next - {2'd0, len_one};
  assign to_next_two = to_next - {2'd0, len_two};
  assign row_rest_one = row_rest - {2'd0, len_one};
  assign row_rest_two = row_rest - {2'd0, len_two};
  assign next_end_one = next_end - {3'd0, len_one};
  assign next_end_two = next_end - {3'd0, len_two};
  assign after_next_one = after_next - {3'd0, len_one};
  assign after_next_two = after_next - {3'd0, len_two};
  assign after_width_one = after_width - {3'd0, len_one};
  assign after_width_two = after_width - {3'd0, len_two};
  assign after_stride_one = after_stride - {3'd0, len_one};
  assign after_stride_two = after_stride - {3'd0, len_two};

  // Room left in the beat of each candidate position. A window that ends
  // short of a beat boundary moves by exactly L lanes.
  assign room_one_new = (LANES >= room) ? 7'd32 : (room - LANES);
  assign room_two_new = (LANES >= room_two) ? 7'd32 : ((LANES >= room) ? (room_two - LANES) : (room - LANES));
  assign room_next = 7'd32 - {2'd0, next_start[4:0]};
  assign len_one_after_one = lanes_within(room_one_new);
  assign len_two_after_one = lanes_within(room_one_new + 7'd32);
  assign len_one_after_two = lanes_within(room_two_new);
  assign len_two_after_two = lanes_within(room_two_new + 7'd32);
  assign room_after = 7'd32 - {2'd0, after_start[4:0]};

  // credit pops for every candidate position
  assign pops_one_one = pops_at(after_next_one, room_one_new);
  assign pops_one_two = pops_at(after_next_two, room_two_new);
  assign pops_both = pops_at(stride_two, room_after);
  assign pops_reach_one = pops_at(after_stride_one, room_one_new);
  assign pops_reach_two = pops_at(after_stride_two, room_two_new);
  assign pops_jump = pops_at(stride_two, room_next);

  // move the need pointer to the first needed byte not yet captured
  always_comb begin
    if (!row_complete) begin
      need_new = second_ok ? end_two : end_one;
      room_new = second_ok ? room_two_new : room_one_new;
      pops_new = second_ok ? pops_one_two : pops_one_one;
      len_one_new = second_ok ? len_one_after_two : len_one_after_one;
      len_two_new = second_ok ? len_two_after_two : len_two_after_one;
      to_next_new = second_ok ? to_next_two : to_next_one;
      row_rest_new = second_ok ? row_rest_two : row_rest_one;
      next_end_new = second_ok ? next_end_two : next_end_one;
      after_next_new = second_ok ? after_next_two : after_next_one;
      pop_head = (LANES >= room);
      pop_second = (LANES >= room_two);
    end else if (both) begin
      need_new = after_start;
      room_new = room_after;
      pops_new = pops_both;
      len_one_new = lanes_within(room_after);
      len_two_new = lanes_within(room_after + 7'd32);
      to_next_new = stride;
      row_rest_new = width;
      next_end_new = stride_width;
      after_next_new = stride_two;
      pop_head = (after_next >= {3'd0, room});
      pop_second = (after_next >= {3'd0, room_two});
    end else if (reaches_next) begin
      need_new = second_ok ? end_two : end_one;
      room_new = second_ok ? room_two_new : room_one_new;
      pops_new = second_ok ? pops_reach_two : pops_reach_one;
      len_one_new = second_ok ? len_one_after_two : len_one_after_one;
      len_two_new = second_ok ? len_two_after_two : len_two_after_one;
      to_next_new = 9'(second_ok ? after_next_two : after_next_one);
      row_rest_new = 9'(second_ok ? next_end_two : next_end_one);
      next_end_new = second_ok ? after_width_two : after_width_one;
      after_next_new = second_ok ? after_stride_two : after_stride_one;
      pop_head = (LANES >= room);
      pop_second = (LANES >= room_two);
    end else begin
      need_new = next_start;
      room_new = room_next;
      pops_new = pops_jump;
      len_one_new = lanes_within(room_next);
      len_two_new = lanes_within(room_next + 7'd32);
      to_next_new = stride;
      row_rest_new = width;
      next_end_new = stride_width;
      after_next_new = stride_two;
      pop_head = (to_next >= {2'd0, room});
      pop_second = (to_next >= {2'd0, room_two});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_only <= 1'b0;
    end else if (start) begin
      done_only <= 1'b0;
    end else if (present) begin
      done_only <= both;
    end else begin
      done_only <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      need <= pass_first;
      room <= 7'd32 - {2'd0, pass_first[4:0]};
      len_one <= lanes_within(7'd32 - {2'd0, pass_first[4:0]});
      len_two <= lanes_within(7'd64 - {2'd0, pass_first[4:0]});
      pops_ready <= pops_at({pass_stride, 1'b0}, 7'd32 - {2'd0, pass_first[4:0]});
      to_next <= pass_stride;
      row_rest <= pass_width;
      next_end <= {1'b0, pass_stride} + {1'b0, pass_width};
      after_next <= {pass_stride, 1'b0};
      next_start <= pass_next_first;
      after_start <= split_sum(pass_next_first, {5'd0, pass_stride});
      row <= '0;
      row_next <= 8'd1;
      rows_left <= 8'(pass_rows - 9'd1);
      rows_after <= 8'(pass_rows - 9'd2);
      next_in <= (pass_rows != 9'd1);
    end else if (present) begin
      need <= need_new;
      room <= room_new;
      len_one <= len_one_new;
      len_two <= len_two_new;
      pops_ready <= pops_new;
      to_next <= to_next_new;
      row_rest <= row_rest_new;
      next_end <= next_end_new;
      after_next <= after_next_new;
      if (both) begin
        next_start <= after_start_next;
        after_start <= after_start_two;
      end else if (row_complete) begin
        next_start <= after_start;
        after_start <= after_start_next;
      end
      if (row_complete) begin
        row <= row_next;
        row_next <= row_next + 8'd1;
        rows_left <= rows_after;
        rows_after <= rows_after - 8'd1;
        next_in <= (rows_after != 8'd0);
      end
    end else if (done_only) begin
      row <= row_next;
      row_next <= row_next + 8'd1;
      rows_left <= rows_after;
      rows_after <= rows_after - 8'd1;
      next_in <= (rows_after != 8'd0);
    end
  end

  // packer control
  assign pack_shift_load = start || present;
  assign pack_shift_next = start ? pass_first[4:0] : need_new[4:0];
  assign pack_flush = present && (ends_here || ends_pair);
  assign pack_pop_head = present && !pack_flush && pop_head;
  assign pack_pop_second = present && !pack_flush && pop_head && second_ok && pop_second;

  // broadcast fields
  assign win_valid = present || done_only;
  assign win_len = present ? len : 6'd0;
  assign win_cur = 8'(lo_stride - {1'b0, to_next});
  assign win_nxt = {2'd0, lo} - {1'b0, to_next};
  assign win_nxt_en = present && next_in;
  assign row_done = (present && row_complete) || done_only;
  assign row_last = (present && ends_here) || (done_only && !next_in);
  assign row_addr = row;
  assign stage_bank = start ? next_bank : bank;
  assign stage_start = start;
  assign stage_done = row_last;
  assign stage_last_row = last_row;

  // Fetch the needed beats in order, one a cycle, while the packer has room
  // for the beat and the one already on its way. A window with both head
  // beats present pops at least the smaller of its open-row and paired-row
  // counts, which frees room this cycle without waiting for the full decision.
  assign window_sure = active && !done_only && second_ok;
  assign pops_open = {1'b0, LANES >= room} + {1'b0, LANES >= room_two};
  assign pops_pair = {1'b0, after_next >= {3'd0, room}} + {1'b0, after_next >= {3'd0, room_two}};
  assign pops_bound = !window_sure ? 2'd0 : ((pops_open < pops_pair) ? pops_open : pops_pair);
  assign fetch_pending = fetch_on;

  // Compare the queue with each possible pop count in parallel, since the
  // request is the latest signal of the fetch loop. The pop flags are kept
  // in registers beside the room.
  assign queue_base = {1'b0, pack_count} + {3'd0, fetched};
  assign pop_one = pops_ready[0];
  assign pop_two = pops_ready[1];
  assign fetch_valid = fetch_on && ((queue_base <= 4'd3)
                                    || (window_sure && pop_one && (queue_base <= 4'd4))
                                    || (window_sure && pop_two && (queue_base <= 4'd5)));
  assign pass_active = active;

  // The line buffer grants a requested fetch when fetch_ready is set. Both
  // next states of the fetch registers are prepared from registers, and the
  // late request only picks one in a kept module beside the registers, so
  // the grant never makes the round trip to the line buffer. A start and a
  // grant never meet, but the start still wins as before.
  assign fetch_jump = (candidate == fetch_end) && !dense;
  assign fetch_step_index = fetch_jump ? jump_index : index_plus;
  assign fetch_last = (candidate == fetch_end) && (dense || (fetch_rows == 8'd0));

  // hold or load at a start
  always_comb begin
    fetch_hold = {fetch_on, 1'b0, fetch_index, index_plus, fetch_parity, candidate,
                  fetch_end, fetch_next, fetch_after, jump_index, fetch_next_end, fetch_rows};
    if (start) begin
      fetch_hold = {1'b1, 1'b0, pass_first_index, pass_first_index + 10'd1,
                    ^pass_first_index[7:0], pass_first[13:5],
                    pass_dense ? pass_last_beat : pass_row_end_beat,
                    pass_next_first, split_sum(pass_next_first, {5'd0, pass_stride}),
                    10'(split_sum({4'd0, pass_set_base[9:0]}, {5'd0, pass_next_first[13:5]})),
                    pass_next_end, 8'(pass_rows - 9'd1)};
    end
  end

  // step after a grant
  always_comb begin
    fetch_step = {fetch_on && !fetch_last, 1'b1, fetch_step_index, fetch_step_index + 10'd1,
                  ^fetch_step_index[7:0], candidate + 9'd1,
                  fetch_end, fetch_next, fetch_after, jump_index, fetch_next_end, fetch_rows};
    if (fetch_jump) begin
      fetch_step = {fetch_on && !fetch_last, 1'b1, fetch_step_index, fetch_step_index + 10'd1,
                    ^fetch_step_index[7:0], fetch_next[13:5],
                    fetch_next_end[13:5], fetch_after, split_sum(fetch_after, {5'd0, stride}),
                    10'(split_sum({4'd0, set_base[9:0]}, {5'd0, fetch_after[13:5]})),
                    split_sum(fetch_next_end, {5'd0, stride}), fetch_rows - 8'd1};
    end
  end

  // the grant flag follows the grant even at a start
  always_comb begin
    fetch_ask = (fetch_ready && !start) ? fetch_step : fetch_hold;
    fetch_ask[FETCH_BITS-2] = fetch_ready;
  end

  cr_late_pick #(
    .WIDTH (FETCH_BITS)
  ) u_fetch_pick (
    .select    (fetch_valid),
    .data_one  (fetch_ask),
    .data_zero (fetch_hold),
    .q         (fetch_state)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      fetched <= 1'b0;
    end else begin
      fetch_on <= fetch_state[FETCH_BITS-1];
      fetched <= fetch_state[FETCH_BITS-2];
    end
  end

  // The packer reads the index only with a push, so it follows every cycle.
  always_ff @(posedge clk) begin
    pack_index <= candidate;
    {fetch_index, index_plus, fetch_parity, candidate, fetch_end, fetch_next,
     fetch_after, jump_index, fetch_next_end, fetch_rows} <= fetch_state[FETCH_BITS-3:0];
  end

  assign pack_push = fetched;

  // Hold the whole row set until its last pass, which releases the beats it
  // has staged past. The last pass of a group releases up to the group end.
  // The staged-past beat is added to the base in two cycles, and the step of
  // the last row done is dropped so that it never undoes the group end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      group_done <= 1'b0;
    end else begin
      step_valid <= active && set_last && !done_only && !row_last;
      group_done <= row_last && group_last;
    end
    step_low <= {1'b0, set_base[8:0]} + {1'b0, beat};
  end

  assign hold_step = {set_base[21:9] + {12'd0, step_low[9]}, step_low[8:0]};

  always_comb begin
    hold_next = hold_target;
    if (start) begin
      hold_next = pass_set_base;
    end else if (release_valid) begin
      hold_next = release_end;
    end else if (group_done) begin
      hold_next = group_end;
    end else if (step_valid) begin
      hold_next = hold_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_target <= '0;
    end else begin
      hold_target <= hold_next;
    end
  end

  // check the staging invariants
  assign hold_move = hold_next - hold_target;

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
      assert (!(present && done_only))
        else $error("window presented in a row-done-only cycle");
      assert (!active || (room == 7'd32 - {2'd0, offset}))
        else $error("room %0d out of step with the need pointer", room);
      assert (!active || ((len_one == lanes_within(room)) && (len_two == lanes_within(room_two))))
        else $error("window lengths out of step with the room");
      assert (!active || (next_in == (rows_left != 8'd0)))
        else $error("next-row flag out of step with the row count");
      assert (!active || !head_ok || (head_index == beat))
        else $error("packer head is beat %0d, window needs beat %0d", head_index, beat);
      assert (!active || !second_ok || (second_index == beat + 9'd1))
        else $error("second packer beat %0d does not follow beat %0d", second_index, beat);
      assert (!row_done || (row <= last_row))
        else $error("row done past the last row of the pass");
      assert (!start || ((pack_count == 3'd0) && !fetched && !fetch_on))
        else $error("pass started with beats left in the packer");
      assert (!pack_flush || (!fetched && !fetch_on))
        else $error("pass ended with a beat still on its way");
      assert (!fetch_on || ((index_plus == fetch_index + 10'd1) && (jump_index == set_base[9:0] + {1'b0, fetch_next[13:5]})))
        else $error("registered fetch indices out of step");
      assert (!fetch_on || dense || (fetch_after == fetch_next + {5'd0, stride}))
        else $error("registered next row start out of step");
      assert (hold_move < 22'h200000)
        else $error("hold pointer moved back");
      assert (!active || (pops_ready == pops_at(after_next, room)))
        else $error("registered pop flags out of step with the room");
      assert (fetch_valid == (fetch_on && ((queue_base - {2'd0, pops_bound}) <= 4'd3)))
        else $error("fetch request out of step with the packer credit");
      assert (pack_flush || (({1'b0, pack_pop_head} + {1'b0, pack_pop_second}) >= pops_bound))
        else $error("packer credit counted a pop that did not happen");
    end
  end

endmodule
