# Macro clock pins on the register tree

# Take the clock pins of the named masters off their nets. The tree builder
# would give them a macro tree of their own, clocked well before the
# registers that they exchange data with.
proc cr_detach_macro_clocks {masters pin_name} {
  set ::cr_macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    lappend ::cr_macro_clock_pins $pin
    $pin disconnect
  }
  puts "macro_clocks: took [llength $::cr_macro_clock_pins] macro clock pins off the clock net"
}

# Hang each detached pin on the nearest leaf of the register tree.
proc cr_attach_macro_clocks {leaf_pattern} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $leaf_pattern [$net getName]]} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend leaves [list $net {*}[lrange [$pin getAvgXY] 1 2]]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "macro_clocks: no net matches $leaf_pattern"
  }
  foreach pin $::cr_macro_clock_pins {
    lassign [$pin getAvgXY] ok x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect $best
    puts "macro_clocks: [[$pin getInst] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
  }
}
