# Clock tree branch buffers

# Move each branch buffer of a register tree (clkbuf_<level>_<n>_<form>_<tree>,
# form 0 by default; the slice's tree also names some branches with _f)
# that drives at least min_loads pins to the centre of those pins, when it
# stands more than max_offset um from it, deepest level first. The tree
# builder left clkbuf_5_2_0_clk_regs and clkbuf_5_3_0_clk_regs on top of
# their parent, 50 and 70 um from their leaves: the leaves' inputs then had
# 155 to 158 ps of slew at SS, and their registers came 30 ps after the
# rest and broke the port-register skew limit (release-2).
proc cr_centre_branch_buffers {tree min_loads max_offset {forms {0}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_(\\d+)_\\d+_([join $forms |])_${tree}\$" [$inst getName] -> level]} {
      lappend buffers [list $level $inst]
    }
  }
  set moved 0
  foreach item [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $item 1]
    set output [$inst findITerm Y]
    set net [$output getNet]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      lassign [$pin getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count < $min_loads} {
      continue
    }
    set centre_x [expr {round($sum_x / double($count))}]
    set centre_y [expr {round($sum_y / double($count))}]
    lassign [$output getAvgXY] ok x y
    set offset [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$offset <= $max_offset} {
      continue
    }
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $centre_x - $x}] [expr {$bottom + $centre_y - $y}]
    puts [format "clock_balance: %s moved %.1f um to the centre of its %d loads" [$inst getName] $offset $count]
    incr moved
  }
  puts "clock_balance: moved $moved branch buffers of $tree"
}
