# cr_top column port buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster cr_slice]

# find the lowest row of the north strip, just above the slices
set slice_top [[[$block findInst u_slice0] getBBox] yMax]
set strip_row {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $slice_top && ($strip_row eq {} || $y < [lindex [$strip_row getOrigin] 1])} {
    set strip_row $row
  }
}
set row_x [lindex [$strip_row getOrigin] 0]
set row_y [lindex [$strip_row getOrigin] 1]
set site_width [[$strip_row getSite] getWidth]

# move each column port's buffer under its pin
# Global placement leaves these buffers near the strip but spread along it.
# The legalizer then packs them into the strip's rows.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match col_* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq $slice_master} {
    continue
  }
  set buffer [$driver getInst]
  set pin_x [[$bterm getBBox] xCenter]
  set x [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}]
  set x [expr {$row_x + $site_width * round(double($x - $row_x) / $site_width)}]
  $buffer setOrient [$strip_row getOrient]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "cr_top: $moved column port buffers moved into the north strip"

# Let repair see the scan_mode net. The SDC's case analysis keeps
# buffer_ports and repair off it, which left 1.1 ns edges on its pins at the
# reset synchronizers (top-route-5). Later stages read the SDC again, so
# timing keeps the case analysis.
unset_case_analysis [get_ports scan_mode]
puts "cr_top: scan_mode net open to repair"
