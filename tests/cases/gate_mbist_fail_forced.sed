# Bad input for gate_mbist.sh, applied to the cr_top netlist: the fail flag of u_linebuf.u_ram5 loads 1 at every edge
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_linebuf\/u_collar5\/bist_fail\$/,/;/ s/\.D([^)]*)/.D(1'b1)/
