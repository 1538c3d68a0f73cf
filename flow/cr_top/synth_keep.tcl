# cr_top registers kept apart

# Split the slice reset bits of the broadcast into single flops and keep
# each one. Every bit of hub_rst_n and of stage_rst_n has the same input, so
# flat synthesis would fold them into one flop for the whole die. wreduce
# ignores keep on a multi-bit flop, so the bits are split first.
foreach wire {hub_rst_n stage_rst_n} {
  techmap cr_bcast*/w:$wire %ci1 cr_bcast*/t:\$dff %i
  setattr -set keep 1 cr_bcast*/w:$wire %ci1 cr_bcast*/t:\$_DFF_P_ %i
}

# list the kept flops
select -list cr_bcast*/t:\$_DFF_P_

# Keep the map generator's room register by its name for the sign-off's
# register match. FSM recoding renamed its seven bits in top-route-5, and
# the 191 registers behind them could not be matched with the RTL.
setattr -set fsm_encoding {"none"} cr_map_gen*/w:room
