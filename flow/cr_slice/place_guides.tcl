# cr_slice placement guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Before legalizing, drop the guide: it steers global placement only.
if {[llength [$block getRegions]] > 0} {
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "cr_slice: guides dropped before legalizing"
  return
}

# Put the columns' lane select registers in the south band, beside the lane
# multiplexers that they drive. Placed among the column logic in the north
# band, each select crossed the macro row to some 60 multiplexer inputs, and
# global route's repair put 218 slew buffers on such crossings
# (trial-spine-2).
set members {}
foreach inst [$block getInsts] {
  if {[regexp {u_column\.(cur|nxt)_lane} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  error "cr_slice: no lane select registers found"
}

# the band between the core's south edge and the macro row, two rows clear
set macro_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_height [[$row getSite] getHeight]
set region [odb::dbRegion_create $block lane_selects]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {$macro_bottom - 2 * $site_height}]
set group [odb::dbGroup_create $region lane_selects]
foreach inst $members {
  $group addInst $inst
}
puts "cr_slice: guide lane_selects holds [llength $members] registers"
