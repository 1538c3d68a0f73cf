# Clock tree picture, part one: the tree as lines
#
# usage: IMAGE_DB=ODB IMAGE_TEXT=TXT [IMAGE_CLOCK_PORT=clk]
#        openroad -exit -no_init -no_splash scripts/clock_tree_image.tcl
# Writes the die, the macros and one line from each clock driver to each of
# its loads, with the driver's depth below the port, in microns, for
# scripts/clock_tree_image.py to draw.

proc fail {message} {
  puts "clock_image: FAIL  $message"
  exit 1
}
foreach name {IMAGE_DB IMAGE_TEXT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(IMAGE_DB)]} {
  fail "no database $::env(IMAGE_DB)"
}
set port_name clk
if {[info exists ::env(IMAGE_CLOCK_PORT)]} {
  set port_name $::env(IMAGE_CLOCK_PORT)
}
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  fail "no port $port_name"
}
set out [open $::env(IMAGE_TEXT) w]

# die and macros
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# walk the tree from the port
set box [$port getBBox]
set queue [list [list [$port getNet] 0 [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
set lines 0
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net depth x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok load_x load_y
    puts $out [format "line %d %.3f %.3f %.3f %.3f" $depth [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {$load_x / $dbu}] [expr {$load_y / $dbu}]]
    incr lines
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [$output getAvgXY] ok out_x out_y
          lappend queue [list [$output getNet] [expr {$depth + 1}] $out_x $out_y]
        }
      }
    }
  }
}
close $out
puts "clock_image: wrote $lines lines of $port_name to $::env(IMAGE_TEXT)"
