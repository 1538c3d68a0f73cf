# cr_slice floorplan

# The flow sources this file twice: before initialize_floorplan, to set the
# outline and place the macros, and after the taps, to keep the pin channels.
# A blockage that exists when the rows are made would remove the channel rows.

source $::env(CR_FLOW_DIR)/lib/floorplan.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin 2.16

# find the staging macros, bank A west in each pair
set macros {}
for {set index 0} {$index < 4} {incr index} {
  foreach bank {a b} {
    set found [find_instances "u_bank_${bank}.u_ram${index}.*"]
    if {[llength $found] != 1} {
      error "floorplan: expected one macro for u_bank_${bank}.u_ram${index}, found [llength $found]"
    }
    lappend macros [lindex $found 0]
  }
}

# Keep global placement out of the pin channels once the rows exist. Each
# channel carries 158 macro pins, and its rows stay free for the hold
# buffers that repair adds later. The blockages are soft, because the
# detailed placer treats any other kind as hard and rejects the channel's
# endcaps.
if {[llength [$block getRows]] > 0} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [[lindex $macros [expr {2 * $pair}]] getBBox]
    set east [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block \
      [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
  }
  puts "floorplan: soft blockages over the pin channels"
  return
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# measure the area to place
lassign [measure_cell_area] cell_area macro_area
set utilization [expr {$::env(CR_UTILIZATION) / 100.0}]
set growth [expr {$::env(CR_PLACE_GROWTH) / 100.0}]
set placed_area [expr {$cell_area * (1.0 + $growth) + $macro_area}]

# Size a near-square core that holds the macro row. The platform's taps
# and endcaps, with those of the channel rows, took 0.61% of the core.
set row_minimum [expr {8 * $macro_width + 4 * $::env(CR_CHANNEL_MINIMUM)}]
set core_area [expr {$placed_area / ($utilization - 0.0061)}]
set tap_area [expr {0.0061 * $core_area}]
set core_width [expr {max(sqrt($core_area), $row_minimum)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# set the outline for initialize_floorplan
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]

# Place the macro row across the middle, at a height on the 2.16 um grid
# that the rows (0.27 um) and the M4 tracks (0.048 um) share. One row off
# it, the macros' M4 pins stand 30 nm off the tracks, and detailed routing
# stopped on pins of u_bank_a.u_ram3 that it could not reach (DRT-0255).
set channel [expr {floor(($core_width - 8 * $macro_width) / 4.0 * $dbu) / $dbu}]
set macro_grid 2.16
set row_y [expr {$margin + round(($core_height - $macro_height) / 2.0 / $macro_grid) * $macro_grid}]
place_macro_row $macros {MY R0 MY R0 MY R0 MY R0} \
  [list $channel 0 $channel 0 $channel 0 $channel 0] $margin $row_y

# report the outline
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um, pin channels %.3f um, macro row at y %.3f um" \
  $core_width $core_height $channel $row_y]
