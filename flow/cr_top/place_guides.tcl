# cr_top placement guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Before legalizing, drop the fences: they guide global placement only,
# and the tree builder's buffers could not be legalized inside them later
# either (pre_cts.tcl). Kept for legalization, they failed it twice: a
# repair buffer left under a fence (DPL-0036, release-1), and, once the
# cells lying inside each fence had been made its members, a centre-fence
# member that the legalizer's fall-back put at a corner of the fence
# (DPL-0017, 1,848 cells adopted, after the slice view gained its pin slew
# limit). Legalized without them, no cell moved more than 9.2 um.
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
  puts "cr_top: fences dropped before legalizing"
  return
}

proc cr_um_box {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Instances under a hierarchy path such as u_bcast/u_stage0. Flat synthesis
# writes the path with dots (u_bcast.u_stage0.q...), and a kept module's
# cells follow its instance after a slash, so both separators are taken.
proc cr_find_under {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$path/*" [string map {. /} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# fence the cells under each hierarchy prefix into a region of boxes (um)
proc cr_guide {name boxes prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach prefix $prefixes {
    foreach inst [cr_find_under $prefix] {
      if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    puts "cr_top: guide $name has no cells under $prefixes"
    return
  }
  # snap each box inwards to whole sites and rows, or the legalizer leaves
  # cells across its edge
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$row_x + $site_width * int(ceil(($x0 * $dbu - $row_x) / $site_width))}]
    set y0 [expr {$row_y + $site_height * int(ceil(($y0 * $dbu - $row_y) / $site_height))}]
    set x1 [expr {$row_x + $site_width * int(floor(($x1 * $dbu - $row_x) / $site_width))}]
    set y1 [expr {$row_y + $site_height * int(floor(($y1 * $dbu - $row_y) / $site_height))}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "cr_top: guide $name holds [llength $members] cells"
}

# keep every box two rows clear of the macros
set gap 0.54

# outline of the macros and the south strip
set core [cr_um_box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set centre [expr {($core_x0 + $core_x1) / 2.0}]
foreach slice {0 1 2 3} {
  set slice_box($slice) [cr_um_box [[$block findInst u_slice$slice] getBBox]]
}
set strip_top [lindex $slice_box(0) 1]
for {set ram 0} {$ram < 8} {incr ram} {
  set ram_box($ram) [cr_um_box [[lindex [cr_find_under u_linebuf/u_ram$ram] 0] getBBox]]
}
set ram_top [lindex $ram_box(0) 3]
set ram_bottom [lindex $ram_box(0) 1]
foreach group {0 1} {
  set group_west($group) [lindex $ram_box([expr {4 * $group}]) 0]
  set group_east($group) [lindex $ram_box([expr {4 * $group + 3}]) 2]
}

# broadcast pin field of each slice
foreach slice {0 1 2 3} {
  set low 1e9
  set high -1e9
  foreach iterm [[$block findInst u_slice$slice] getITerms] {
    if {[string match bc_* [[$iterm getMTerm] getName]]} {
      lassign [cr_um_box [$iterm getBBox]] x0 - x1 -
      set low [expr {min($low, $x0)}]
      set high [expr {max($high, $x1)}]
    }
  }
  set field($slice) [list $low $high]
}

# collars in the pin channel of their macro pair
# Both collars of a pair share one region: the legalizer gives a site to one
# region only, so overlapping regions would leave one of them without room.
for {set west_ram 0} {$west_ram < 8} {incr west_ram 2} {
  set east_ram [expr {$west_ram + 1}]
  set channel [list [expr {[lindex $ram_box($west_ram) 2] + $gap}] [expr {$ram_bottom + $gap}] \
    [expr {[lindex $ram_box($east_ram) 0] - $gap}] [expr {$ram_top - $gap}]]
  cr_guide collars$west_ram$east_ram [list $channel] \
    [list u_linebuf/u_collar$west_ram u_linebuf/u_collar$east_ram]
}

# Under-slice registers below each broadcast pin field. The bands are tall
# enough that the broadcast buses can spread over the strip's horizontal
# tracks (top-route-3 overflowed in a 12 um band).
set band 20.0
foreach slice {0 1 2 3} {
  lassign $field($slice) low high
  cr_guide stage$slice [list [list [expr {$low - 2.0}] [expr {$strip_top - $band}] \
    [expr {$high + 2.0}] [expr {$strip_top - $gap}]]] [list u_bcast/u_stage$slice]
}

# hubs above their line-buffer group
foreach {group hub} {0 west 1 east} {
  cr_guide hub_$hub [list [list $group_west($group) [expr {$ram_top + $gap}] \
    $group_east($group) [expr {$strip_top - $gap}]]] [list u_bcast/u_hub_$hub]
}

# launch register, scheduler and lane packer at the centre
cr_guide launch [list [list [expr {$centre - 22.0}] [expr {$strip_top - 24.0}] \
  [expr {$centre + 22.0}] [expr {$strip_top - $gap}]]] [list u_bcast/u_launch]
set centre_top [expr {$strip_top - 24.0}]
cr_guide centre [list [list [expr {$centre - 75.0}] $core_y0 [expr {$centre + 75.0}] $centre_top]] \
  [list u_sched u_lane_pack]

# MBIST controller east of the scheduler
cr_guide mbist [list [list [expr {$centre + 75.0}] $core_y0 \
  [expr {min($centre + 90.0, $group_west(1) - 2.0)}] $centre_top]] [list u_mbist]

# ring node and reset synchronizers at the west end
set west_edge [expr {[lindex $field(0) 0] - 4.0}]
cr_guide west [list [list $core_x0 $core_y0 $west_edge [expr {$strip_top - $band}]]] \
  [list u_ring_node u_node_regs u_rst_sync u_ring_rst_sync]
