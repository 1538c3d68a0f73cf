# Scan chains ordered by clock leaf, after the clock tree
#
# The chains are stitched by location after global placement, before the
# tree exists. A hop from a flop on one clock leaf to a flop on another
# then sees the skew between the leaves, and hold repair buffers it: in
# slice-eco-2, 417 chains of hold buffers end on a scan input. This step
# keeps each chain's flops but orders them leaf by leaf: the leaves follow
# one another in the order of their flops' mean place in the old chain,
# and the flops of a leaf keep their old order. A synchronizer's first
# stage stays directly ahead of its second. Changed hops are joined
# straight from the scan output (QN) of the flop before; buffers left
# driving nothing are removed. The chain's ports, flops and length stay.

source $::env(CR_FLOW_DIR)/lib/scan.tcl

proc cr_scan_leaf_say {text} {
  puts "scan leaf order: $text"
  flush stdout
}

# The scan inputs reached from a net through buffers alone.
proc cr_scan_next_inputs {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] && $pin eq "A"
                && ![string match scan_out_buffer_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# the net on a flop's scan output, made if it has none
proc cr_scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_leaf_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove the buffers that drive nothing, from a net back towards its
# driver, and the nets left without pins.
proc cr_scan_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return $removed
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return $removed
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc cr_scan_order_by_leaf {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains 0
  set hops_before 0
  set hops_after 0
  set joined 0
  set pruned 0
  set length_before 0.0
  set length_after 0.0
  foreach head [$block getInsts] {
    if {![regexp {^scan_in_buffer_([0-9]+)$} [$head getName] -> port]} {
      continue
    }
    set tail [$block findInst "scan_out_buffer_$port"]
    if {$tail eq "NULL"} {
      error "scan leaf order: no scan_out_buffer_$port"
    }

    # trace the chain from its input buffer to its output buffer
    set flops {}
    set net [[$head findITerm Y] getNet]
    while {1} {
      set inputs [cr_scan_next_inputs $net]
      if {[llength $inputs] == 0} {
        break
      }
      if {[llength $inputs] > 1} {
        error "scan leaf order: chain $port forks after [llength $flops] flops"
      }
      set inst [[lindex $inputs 0] getInst]
      if {$inst in $flops} {
        error "scan leaf order: chain $port loops at [$inst getName]"
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan leaf order: chain $port stops at [$inst getName]"
      }
    }
    if {[llength $flops] == 0} {
      error "scan leaf order: chain $port has no flops"
    }

    # group the chain into units (a synchronizer's two stages are one) by leaf
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set inst [lindex $flops $i]
      set unit [list $inst]
      set second [second_stage_name [$inst getName]]
      if {$second ne "" && $i + 1 < [llength $flops]
          && [[lindex $flops [expr {$i + 1}]] getName] eq $second} {
        lappend unit [lindex $flops [expr {$i + 1}]]
        incr i
      }
      lappend units [list $i $unit]
    }
    set leaves [dict create]
    foreach entry $units {
      lassign $entry place unit
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $entry
    }
    set groups {}
    dict for {leaf entries} $leaves {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      lappend groups [list [expr {$sum / [llength $entries]}] $entries]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
      foreach entry [lindex $group 1] {
        set order [concat $order [lindex $entry 1]]
      }
    }
    if {[llength $order] != [llength $flops]} {
      error "scan leaf order: chain $port lost flops"
    }

    # count the hops between leaves and the hop lengths, before and after
    foreach {list kind} [list $flops before $order after] {
      for {set i 1} {$i < [llength $list]} {incr i} {
        set a [lindex $list [expr {$i - 1}]]
        set b [lindex $list $i]
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
          incr hops_$kind
        }
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        set length_$kind [expr {[set length_$kind] + double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
      }
    }

    # join each changed hop straight from the scan output before it
    set previous_net [[$head findITerm Y] getNet]
    set old_previous [dict create]
    for {set i 0} {$i < [llength $flops]} {incr i} {
      dict set old_previous [[lindex $flops $i] getName] \
        [expr {$i == 0 ? "" : [[lindex $flops [expr {$i - 1}]] getName]}]
    }
    set previous ""
    set dropped {}
    foreach inst $order {
      set name [$inst getName]
      if {[dict get $old_previous $name] ne $previous} {
        set si [$inst findITerm SI]
        lappend dropped [[$si getNet] getName]
        $si disconnect
        $si connect $previous_net
        incr joined
      }
      set previous $name
      set previous_net [cr_scan_output_net $block $inst]
    }
    set last_old [[lindex $flops end] getName]
    if {$previous ne $last_old} {
      set a [$tail findITerm A]
      lappend dropped [[$a getNet] getName]
      $a disconnect
      $a connect $previous_net
      incr joined
    }
    foreach name [lsort -unique $dropped] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr pruned [cr_scan_prune $net]
      }
    }
    incr chains
  }
  if {$chains == 0} {
    error "scan leaf order: no chains found"
  }
  cr_scan_leaf_say "$chains chains, hops between leaves $hops_before before and $hops_after after"
  cr_scan_leaf_say [format "chain wire (Manhattan, flop to flop) %.0f um before and %.0f um after" $length_before $length_after]
  cr_scan_leaf_say "$joined hops joined again, $pruned buffers removed"
}
