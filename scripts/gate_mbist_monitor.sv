// Ring monitor for the gate-level MBIST

module gate_mbist_monitor (
  input logic       ring_clk,
  input logic       rst_n,
  input logic       ring_rst_n,
  input logic       ring_out_valid,
  input logic [7:0] ring_out_data
);

  localparam int NODES = 5;
  localparam logic [7:0] REG_BIST_FAIL = 8'h04;
  localparam logic [7:0] REG_BIST_TESTED = 8'h05;

  logic [7:0] frame [4];
  int byte_count = 0;
  logic [7:0] fail_flags [NODES];
  logic [7:0] tested_flags [NODES];
  int fail_reads [NODES];
  int tested_reads [NODES];

  function automatic string macro_name(int node, int macro);
    if (node == 0) begin
      return $sformatf("u_linebuf.u_ram%0d", macro);
    end
    return $sformatf("u_slice%0d.u_bank_%s.u_ram%0d", node - 1, macro < 4 ? "a" : "b", macro % 4);
  endfunction

  // keep the answer of a BIST flag read
  function automatic void record();
    int node;
    node = int'(frame[0][6:4]);
    if (frame[0][7] || !frame[3][0] || node >= NODES) begin
      return;
    end
    if (frame[1] == REG_BIST_FAIL) begin
      fail_flags[node] = frame[2];
      fail_reads[node]++;
    end
    if (frame[1] == REG_BIST_TESTED) begin
      tested_flags[node] = frame[2];
      tested_reads[node]++;
    end
  endfunction

  // Sample ring_out at the edge where the next device takes it, as the bench
  // does. Either reset loses the frame in flight, so the count restarts.
  always @(posedge ring_clk) begin
    if (!rst_n || !ring_rst_n) begin
      byte_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      frame[byte_count] = ring_out_data;
      byte_count++;
      if (byte_count == 4) begin
        byte_count = 0;
        record();
      end
    end
  end

  // report every macro's flags as read over the ring
  final begin
    bit forced;
    for (int node = 0; node < NODES; node++) begin
      for (int macro = 0; macro < 8; macro++) begin
        forced = 1'b0;
        foreach (cr_fault_pkg::target[i]) begin
          forced |= cr_fault_pkg::path_has(macro_name(node, macro), cr_fault_pkg::target[i]);
        end
        if (fail_reads[node] == 0 || tested_reads[node] == 0) begin
          $display("gate_mbist: macro %s node %0d bit %0d not read", macro_name(node, macro), node, macro);
        end else begin
          $display("gate_mbist: macro %s node %0d bit %0d tested %0d fail %0d forced %0d",
                   macro_name(node, macro), node, macro, tested_flags[node][macro], fail_flags[node][macro], forced);
        end
      end
    end
  end

endmodule

bind cr_tb gate_mbist_monitor ring_monitor (
  .ring_clk       (ring_clk),
  .rst_n          (rst_n),
  .ring_rst_n     (ring_rst_n),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data)
);
