// Lane packer

module cr_lane_pack (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [8:0]                   push_index,
  input  logic [255:0]                 push_data,
  input  logic                         pop_head,
  input  logic                         pop_second,
  input  logic                         flush,
  input  logic                         shift_load,
  input  logic [4:0]                   shift_next,
  output logic [2:0]                   count,
  output logic [8:0]                   head_index,
  output logic [8:0]                   second_index,
  output logic                         second_follows,
  output logic [cr_pkg::LANE_BITS-1:0] lanes
);

  import cr_pkg::*;

  localparam int L = NUM_LANES;
  localparam int ROTATE_GROUPS = 8;
  localparam int SHIFT_GROUPS = 4;

  logic [3:0][255:0] beat_data;
  logic [3:0][8:0]   beat_index;
  logic [3:0]        beat_follows;
  logic [8:0]        last_index;
  logic              push_follows;
  logic [1:0]        read_ptr;
  logic [4:0]        shift;
  logic [4:0]        shift_held;
  logic [1:0]        write_ptr;
  logic [1:0]        next_read;
  logic [2:0]        next_count;
  logic [3:0][23:0]  outcome;
  logic [2:0][23:0]  flushed;
  logic [23:0]       picked;
  logic [8:0]        next_head;
  logic [8:0]        next_second;
  logic              next_follows;

  logic [1023:0]        ring;
  logic [ROTATE_GROUPS-1:0][1:0] rotate;
  logic [SHIFT_GROUPS-1:0][4:0]  offset;
  logic [8*(L+63)-1:0]  shift64;
  logic [8*(L+31)-1:0]  shift32;
  logic [8*(L+15)-1:0]  shift16;
  logic [8*(L+7)-1:0]   shift8;
  logic [8*(L+3)-1:0]   shift4;
  logic [8*(L+1)-1:0]   shift2;
  logic [8*L-1:0]       shift1;

  // The pops arrive late, so every outcome is prepared from registers and
  // the pops only pick one: no pop, one, two, or a flush. The flush leaves
  // the window logic ahead of the pops, so it is applied first.
  for (genvar k = 0; k < 4; k++) begin : gen_choice
    logic [1:0] head_ptr;
    logic [1:0] second_ptr;
    logic [2:0] count_left;
    logic [8:0] head_index_k;
    logic [8:0] second_index_k;
    logic       follows_k;

    assign head_ptr = (k == 3) ? write_ptr : (read_ptr + 2'(k));
    assign second_ptr = head_ptr + 2'd1;
    assign count_left = ((k == 3) ? 3'd0 : (count - 3'(k))) + {2'd0, push};
    assign head_index_k = (push && (head_ptr == write_ptr)) ? push_index : beat_index[head_ptr];
    assign second_index_k = (push && (second_ptr == write_ptr)) ? push_index : beat_index[second_ptr];
    assign follows_k = (push && (second_ptr == write_ptr)) ? push_follows : beat_follows[second_ptr];
    assign outcome[k] = {head_ptr, count_left, head_index_k, second_index_k, follows_k};
  end

  for (genvar k = 0; k < 3; k++) begin : gen_flush
    assign flushed[k] = flush ? outcome[3] : outcome[k];
  end

  assign picked = pop_second ? flushed[2] : (pop_head ? flushed[1] : flushed[0]);
  assign {next_read, next_count, next_head, next_second, next_follows} = picked;

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      read_ptr <= next_read;
      count <= next_count;
    end
  end

  // Mark each beat that directly follows the one pushed before it. The
  // window then knows that the second beat is h + 1 without comparing indices.
  assign push_follows = (push_index == last_index + 9'd1);

  always_ff @(posedge clk) begin
    if (push) begin
      beat_data[write_ptr] <= push_data;
      beat_index[write_ptr] <= push_index;
      beat_follows[write_ptr] <= push_follows;
      last_index <= push_index;
    end
  end

  // The rotation takes the read pointer and the window start from copies,
  // each serving an eighth or a quarter of every shifter stage, so that no
  // select drives more than about 100 mux bits. Each copy is a kept module,
  // because synthesis would merge registers with equal inputs. The window
  // start has fewer copies, because it arrives late from the window logic.
  always_ff @(posedge clk) begin
    if (shift_load) begin
      shift <= shift_next;
    end
  end

  assign shift_held = shift_load ? shift_next : shift;

  for (genvar g = 0; g < ROTATE_GROUPS; g++) begin : gen_rotate
    cr_reg_copy #(
      .WIDTH (2)
    ) u_copy (
      .clk (clk),
      .d   (next_read),
      .q   (rotate[g])
    );
  end

  for (genvar g = 0; g < SHIFT_GROUPS; g++) begin : gen_offset
    cr_reg_copy #(
      .WIDTH (5)
    ) u_copy (
      .clk (clk),
      .d   (shift_held),
      .q   (offset[g])
    );
  end

  // register what the window needs of the next two head beats
  always_ff @(posedge clk) begin
    head_index <= next_head;
    second_index <= next_second;
    second_follows <= next_follows;
  end

  // The queue is a ring of 128 bytes, so the head beat and the window start
  // together form one rotation amount, and the two beats need no read mux.
  assign ring = {beat_data[3], beat_data[2], beat_data[1], beat_data[0]};

  // Rotate largest step first, and keep only the bytes that the later steps
  // can still reach. Lanes past the window length are never captured.
  for (genvar i = 0; i < L + 63; i++) begin : gen_shift64
    assign shift64[8*i +: 8] = rotate[i * ROTATE_GROUPS / (L + 63)][1] ? ring[8*((i + 64) % 128) +: 8] : ring[8*i +: 8];
  end

  for (genvar i = 0; i < L + 31; i++) begin : gen_shift32
    assign shift32[8*i +: 8] = rotate[i * ROTATE_GROUPS / (L + 31)][0] ? shift64[8*(i + 32) +: 8] : shift64[8*i +: 8];
  end

  for (genvar i = 0; i < L + 15; i++) begin : gen_shift16
    assign shift16[8*i +: 8] = offset[i * SHIFT_GROUPS / (L + 15)][4] ? shift32[8*(i + 16) +: 8] : shift32[8*i +: 8];
  end

  for (genvar i = 0; i < L + 7; i++) begin : gen_shift8
    assign shift8[8*i +: 8] = offset[i * SHIFT_GROUPS / (L + 7)][3] ? shift16[8*(i + 8) +: 8] : shift16[8*i +: 8];
  end

  for (genvar i = 0; i < L + 3; i++) begin : gen_shift4
    assign shift4[8*i +: 8] = offset[i * SHIFT_GROUPS / (L + 3)][2] ? shift8[8*(i + 4) +: 8] : shift8[8*i +: 8];
  end

  for (genvar i = 0; i < L + 1; i++) begin : gen_shift2
    assign shift2[8*i +: 8] = offset[i * SHIFT_GROUPS / (L + 1)][1] ? shift4[8*(i + 2) +: 8] : shift4[8*i +: 8];
  end

  for (genvar i = 0; i < L; i++) begin : gen_shift1
    assign shift1[8*i +: 8] = offset[i * SHIFT_GROUPS / L][0] ? shift2[8*(i + 1) +: 8] : shift2[8*i +: 8];
  end

  assign lanes = shift1;

  // Judge nothing before the first reset, since a gate-level run may start
  // from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!pop_second || pop_head)
        else $error("packer second pop without the head");
      assert (flush || ({2'd0, pop_head} + {2'd0, pop_second} <= count))
        else $error("packer pop below empty");
      assert (flush || ({1'b0, count} - {3'd0, pop_head} - {3'd0, pop_second} + {3'd0, push} <= 4'd4))
        else $error("packer queue overflow");
    end
  end

endmodule
