// Bank states and drain reads

module cr_drain_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // staging side
  input  logic       stage_start,
  input  logic       stage_bank,
  input  logic       row_done,
  input  logic       stage_done,
  input  logic [7:0] stage_last_row,
  output logic [1:0] bank_free,

  // drain reads
  output logic       drain_valid,
  output logic       drain_bank,
  output logic [7:0] drain_row
);

  import cr_pkg::*;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] STAGING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [1:0][1:0] state;
  logic [1:0][7:0] last_row;
  logic            done_q;
  logic            done_bank_q;
  logic [7:0]      done_last_q;
  logic            drain_sel;
  logic [7:0]      drain_count;
  logic            read_now;

  assign bank_free[0] = (state[0] == FREE);
  assign bank_free[1] = (state[1] == FREE);

  // drain the banks in pass order, one row a cycle
  assign read_now = (state[drain_sel] == FULL) || (state[drain_sel] == DRAINING);
  assign drain_valid = read_now;
  assign drain_bank = drain_sel;
  assign drain_row = drain_count;

  // The bank turns full two edges after its last row done is launched, so
  // that the row is in the macros before the first read reaches them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= stage_done;
    end
    done_bank_q <= stage_bank;
    done_last_q <= stage_last_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
      drain_sel <= 1'b0;
      drain_count <= '0;
    end else begin
      if (stage_start) begin
        state[stage_bank] <= STAGING;
      end
      if (done_q) begin
        state[done_bank_q] <= FULL;
      end
      if (read_now) begin
        if (drain_count == last_row[drain_sel]) begin
          state[drain_sel] <= FREE;
          drain_sel <= !drain_sel;
          drain_count <= '0;
        end else begin
          state[drain_sel] <= DRAINING;
          drain_count <= drain_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_q) begin
      last_row[done_bank_q] <= done_last_q;
    end
  end

  // Judge nothing before the first reset, since a gate-level run may start
  // from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the bank states
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!row_done || (state[stage_bank] == STAGING))
        else $error("row staged into bank %0d that is not staging", stage_bank);
      assert (!stage_start || (state[stage_bank] == FREE))
        else $error("pass started in bank %0d that is not free", stage_bank);
      assert (!done_q || (state[done_bank_q] == STAGING))
        else $error("bank %0d turned full outside staging", done_bank_q);
      assert (!drain_valid || (state[drain_bank] == FULL) || (state[drain_bank] == DRAINING))
        else $error("drain read of bank %0d that is not full", drain_bank);
    end
  end

endmodule
