// Ring node registers and clock-domain crossings

module cr_node_regs (
  input  logic       ring_clk,
  input  logic       clk,
  input  logic       ring_rst_n,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic [7:0] id,
  input  logic       mbist_mode,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  input  logic       reg_write,
  output logic [7:0] reg_rdata,
  input  logic [4:0] desc_err,
  input  logic [7:0] par_data_err,
  input  logic [7:0] par_addr_err,
  input  logic [7:0] bist_fail,
  input  logic [7:0] bist_tested,
  input  logic       bist_running,
  input  logic       bist_done,
  output logic       par_clear,
  output logic       err_clear,
  output logic       inject_arm,
  output logic [2:0] inject_macro,
  output logic       inject_data,
  output logic       inject_addr,
  input  logic       inject_applied,
  output logic       ready
);

  import cr_pkg::*;

  // reset crossings
  logic       rst_ring_sync;
  logic       ring_rst_clk_sync;
  logic       clk_end_ring_sync;
  logic       ring_end_n;
  logic       clk_end_n;

  // ring side
  logic [7:0] scratch;
  logic [4:0] inject_select;
  logic       inject_request;
  logic       inject_pending;
  logic [1:0] clear_toggle;
  logic [7:0] fail_copy;
  logic [7:0] tested_copy;
  logic       copy_taken;
  logic       done_prev;
  logic       running_prev;
  logic       done_rise;
  logic       running_rise;

  // synchronized into ring_clk
  logic [4:0] error_sync;
  logic [7:0] par_data_sync;
  logic [7:0] par_addr_sync;
  logic       running_sync;
  logic       done_sync;
  logic       mode_sync;
  logic       inject_ack_sync;

  // clk side
  logic       inject_request_sync;
  logic       inject_ack;
  logic       inject_wait;
  logic [1:0] clear_sync;
  logic [1:0] clear_prev;

  logic       scan_unused;

  assign scan_unused = scan_mode;

  // synchronize each reset into the other domain
  cr_sync u_rst_ring_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (rst_ring_sync)
  );

  cr_sync u_ring_rst_clk_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_clk_sync)
  );

  // hold both ends of every crossing while either reset is asserted
  assign ring_end_n = ring_rst_n && rst_ring_sync;
  assign clk_end_n = rst_n && ring_rst_clk_sync;

  // report ready after the clk end
  cr_sync u_clk_end_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_clk_sync),
    .q   (clk_end_ring_sync)
  );

  assign ready = ring_end_n && clk_end_ring_sync;

  // synchronize the status flags
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_par_sync
    cr_sync u_data_sync (
      .clk (ring_clk),
      .d   (par_data_err[bit_index]),
      .q   (par_data_sync[bit_index])
    );

    cr_sync u_addr_sync (
      .clk (ring_clk),
      .d   (par_addr_err[bit_index]),
      .q   (par_addr_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_error_sync
    cr_sync u_error_sync (
      .clk (ring_clk),
      .d   (desc_err[bit_index]),
      .q   (error_sync[bit_index])
    );
  end

  cr_sync u_running_sync (
    .clk (ring_clk),
    .d   (bist_running),
    .q   (running_sync)
  );

  cr_sync u_done_sync (
    .clk (ring_clk),
    .d   (bist_done),
    .q   (done_sync)
  );

  cr_sync u_mode_sync (
    .clk (ring_clk),
    .d   (mbist_mode),
    .q   (mode_sync)
  );

  // ring registers kept through the main reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
      inject_select <= '0;
    end else if (reg_write) begin
      if (reg_addr == REG_SCRATCH) begin
        scratch <= reg_wdata;
      end
      if ((reg_addr == REG_INJECT) && !inject_pending) begin
        inject_select <= reg_wdata[4:0];
      end
    end
  end

  // request injection and clear
  always_ff @(posedge ring_clk) begin
    if (!ring_end_n) begin
      inject_request <= 1'b0;
      clear_toggle <= '0;
    end else begin
      if (reg_write && (reg_addr == REG_INJECT) && !inject_pending && reg_wdata[7]) begin
        inject_request <= 1'b1;
      end else if (inject_ack_sync) begin
        inject_request <= 1'b0;
      end
      if (reg_write && (reg_addr == REG_CLEAR)) begin
        clear_toggle <= clear_toggle ^ reg_wdata[1:0];
      end
    end
  end

  // Keep PENDING up until the acknowledge has also dropped, so that a new
  // request never meets the tail of the previous handshake.
  assign inject_pending = inject_request || inject_ack_sync;

  cr_sync u_inject_ack_sync (
    .clk (ring_clk),
    .d   (inject_ack),
    .q   (inject_ack_sync)
  );

  // Clear the trackers while the node's ring end is held in reset, so that a
  // node out of reset takes the copy whenever it sees done at 1, also after a
  // ring reset of its own in MBIST mode. In functional mode the main reset
  // has cleared done, so a ring reset there clears the copies for good.
  always_ff @(posedge ring_clk) begin
    if (!ring_end_n) begin
      done_prev <= 1'b0;
      running_prev <= 1'b0;
    end else begin
      done_prev <= done_sync;
      running_prev <= running_sync;
    end
  end

  assign done_rise = ring_end_n && done_sync && !done_prev;
  assign running_rise = ring_end_n && running_sync && !running_prev;

  // copy the MBIST results
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fail_copy <= '0;
      tested_copy <= '0;
      copy_taken <= 1'b0;
    end else if (running_rise) begin
      fail_copy <= '0;
      tested_copy <= '0;
      copy_taken <= 1'b0;
    end else if (done_rise) begin
      fail_copy <= bist_fail;
      tested_copy <= bist_tested;
      copy_taken <= 1'b1;
    end
  end

  // read the addressed register
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      REG_ID: reg_rdata = id;
      REG_STATUS: reg_rdata = {5'd0, mode_sync, running_sync, copy_taken};
      REG_ERROR: reg_rdata = {3'd0, error_sync};
      REG_BIST_FAIL: reg_rdata = fail_copy;
      REG_BIST_TESTED: reg_rdata = tested_copy;
      REG_PAR_DATA: reg_rdata = par_data_sync;
      REG_PAR_ADDR: reg_rdata = par_addr_sync;
      REG_INJECT: reg_rdata = {inject_pending, 2'd0, inject_select};
      REG_SCRATCH: reg_rdata = scratch;
      default: reg_rdata = '0;
    endcase
  end

  // receive the injection request
  cr_sync u_inject_request_sync (
    .clk (clk),
    .d   (inject_request),
    .q   (inject_request_sync)
  );

  // The selection is stable in the ring domain while the request is up, so it
  // is sampled here without a synchronizer. The kind bits clear in reset, so a
  // dropped request leaves the datapath nothing to invert.
  always_ff @(posedge clk) begin
    if (!clk_end_n) begin
      inject_arm <= 1'b0;
      inject_wait <= 1'b0;
      inject_ack <= 1'b0;
      inject_macro <= '0;
      inject_data <= 1'b0;
      inject_addr <= 1'b0;
    end else begin
      inject_arm <= 1'b0;
      if (inject_request_sync && !inject_wait && !inject_ack) begin
        inject_arm <= 1'b1;
        inject_wait <= 1'b1;
        inject_macro <= inject_select[2:0];
        inject_data <= inject_select[3];
        inject_addr <= inject_select[4];
      end
      if (inject_wait && inject_applied) begin
        inject_wait <= 1'b0;
        inject_ack <= 1'b1;
      end
      if (inject_ack && !inject_request_sync) begin
        inject_ack <= 1'b0;
      end
    end
  end

  // turn each clear toggle into a pulse
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : gen_clear_sync
    cr_sync u_clear_sync (
      .clk (clk),
      .d   (clear_toggle[bit_index]),
      .q   (clear_sync[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    clear_prev <= clear_sync;
  end

  always_ff @(posedge clk) begin
    if (!clk_end_n) begin
      par_clear <= 1'b0;
      err_clear <= 1'b0;
    end else begin
      par_clear <= clear_sync[0] ^ clear_prev[0];
      err_clear <= clear_sync[1] ^ clear_prev[1];
    end
  end

endmodule
