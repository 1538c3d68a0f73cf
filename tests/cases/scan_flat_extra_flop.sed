# Bad input for scan_flat.sh, applied to the cr_top netlist: an extra flop between the top's scan_in[11] and u_slice0
/^ *cr_slice u_slice0 /i\
 wire scan_extra_q;
/^ *cr_slice u_slice0 /,/;/{
  /\.scan_in({/{
    h
    x
    s/^.*\.scan_in({\([^,]*\),.*$/\1/
    x
    s/\.scan_in({[^,]*,/.scan_in({scan_extra_q,/
  }
}
/^endmodule/{
  x
  s/^.*$/ SDFHx1_ASAP7_75t_R scan_extra_flop (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(&), .QN(scan_extra_q));/
  G
}
