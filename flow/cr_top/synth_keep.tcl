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

# Map the map generator's block_room tables to logic before synthesis.
# Left as ROMs, memory_dff takes the groups register as the read address
# and memory_map then rebuilds it as seven unnamed flops that hold
# block_room(groups), which the sign-off's register match cannot pair
# with the RTL.
memory_map cr_map_gen*
select -assert-none cr_map_gen*/t:\$mem*
