# Clock gates one tree level earlier

# The tree builder puts the clock gates (ICG) on the macro tree of the
# clock net and gives each gate a subtree of its own, so that a gated
# register's clock passes the gate and one more buffer. In the slice built
# by release-2's flow the gated registers came about 25 ps after the
# ungated ones at the placement's estimate (the map registers behind
# u_map_gate at 379 ps mean at SS, the lane registers at 349 ps). Move the
# clock pin of each gate whose instance name matches pattern from its leaf
# net to the net that drives that leaf's buffer. Nothing is placed or
# sized: timing repair and legalization follow in the caller.
proc cr_raise_gate_clocks {pattern} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
      error "clock_gates: [$inst getName] has no clock net"
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_gates: clock net [$leaf getName] of [$inst getName] has no driver"
    }
    set leaf_buffer [$driver getInst]
    set input [$leaf_buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock_gates: driver [$leaf_buffer getName] of [$leaf getName] is no buffer on a net"
    }
    set parent [$input getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "clock_gates: [$inst getName] from [$leaf getName] to [$parent getName]"
    incr count
  }
  if {$count == 0} {
    error "clock_gates: no clock gate matches $pattern"
  }
  puts "clock_gates: moved $count clock gates one level up"
}
