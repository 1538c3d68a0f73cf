# Slice clock distribution

source $::env(CR_FLOW_DIR)/lib/clock_tree.tcl

# Take the slices' clock pins and their stage registers (the registers that
# launch into each slice's bc_* pins) off the clock net, so that the tree
# builder leaves them to cr_build_slice_clocks.
proc cr_detach_slice_clocks {clock slices} {
  set block [ord::get_db_block]
  set ::cr_slice_pins [dict create]
  set ::cr_stage_pins [dict create]
  foreach slice $slices {
    set stage {}
    foreach pin [sta::get_fanin -to [get_pins $slice/bc_*] -startpoints_only -flat -trace_arcs all] {
      if {[$pin instance] eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm ni $stage} {
        lappend stage $iterm
      }
    }
    if {[llength $stage] == 0} {
      error "slice_clocks: no stage registers launch into $slice"
    }
    set pin [[$block findInst $slice] findITerm $clock]
    $pin disconnect
    foreach iterm $stage {
      $iterm disconnect
    }
    dict set ::cr_slice_pins $slice $pin
    dict set ::cr_stage_pins $slice $stage
    puts "slice_clocks: took $slice/$clock and its [llength $stage] stage registers off the clock net"
  }
}

# Read a slice view's mean insertion of one clock.
proc cr_view_insertion {file clock} {
  set fh [open $file]
  set insertion ""
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^(\S+) ([0-9.]+) \d+$} $line -> name value] && $name eq $clock} {
      set insertion $value
    }
  }
  close $fh
  if {$insertion eq ""} {
    error "slice_clocks: no $clock insertion in $file"
  }
  return $insertion
}

# Drive the slices' clock pins through one matched tree from the port: a
# root beside the port, a centre buffer, a buffer for each pair and one
# beside each pin, all on the pins' row. The stage registers of each slice
# hang on the buffer beside its pin, behind a chain of delay buffers that
# puts them offset ps after the slice's own registers (the pin's arrival
# plus the view's insertion) at every corner.
proc cr_build_slice_clocks {clock slices insertions offset cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]

  # buffers beside the pins, with the pins on their nets
  set pin_buffers {}
  foreach slice $slices {
    set pin [dict get $::cr_slice_pins $slice]
    lassign [$pin getAvgXY] ok x y
    set buffer [odb::dbInst_create $block [$db findMaster [dict get $cells pin]] clkbuf_${slice}_$clock]
    set net [odb::dbNet_create $block clknet_${slice}_$clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    cr_move_to $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 2.0}]
    dict set pin_buffers $slice $buffer
  }

  # pairs, centre and root, from the pins up
  set level [dict values $pin_buffers]
  set names {pair centre}
  set depth 0
  while {[llength $level] > 1} {
    set next {}
    foreach {left right} $level {
      set index [llength $next]
      set name clkbuf_[lindex $names $depth]${index}_$clock
      set buffer [odb::dbInst_create $block [$db findMaster [dict get $cells [lindex $names $depth]]] $name]
      set net [odb::dbNet_create $block clknet_[lindex $names $depth]${index}_$clock]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      [$left findITerm A] connect $net
      [$right findITerm A] connect $net
      lassign [[$left findITerm A] getAvgXY] ok left_x left_y
      lassign [[$right findITerm A] getAvgXY] ok right_x right_y
      cr_move_to $buffer [expr {($left_x + $right_x) / 2.0 / $dbu}] [expr {$left_y / double($dbu)}]
      lappend next $buffer
    }
    set level $next
    incr depth
  }
  set box [$port getBBox]
  set root [odb::dbInst_create $block [$db findMaster [dict get $cells root]] clkbuf_slices_$clock]
  set net [odb::dbNet_create $block clknet_slices_$clock]
  $net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  [[lindex $level 0] findITerm A] connect $net
  cr_move_to $root [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 3.0}]
  global_connect
  puts "slice_clocks: [llength $slices] slice pins on one matched tree from $clock"

  # each slice's stage registers: leaves and a driver at their centre
  set ::cr_stage_chains [dict create]
  foreach slice $slices {
    set items [lmap iterm [dict get $::cr_stage_pins $slice] {cr_pin_item $iterm}]
    set leaves [cr_stage_leaves $slice $items [dict get $cells leaf]]
    lassign [cr_centre $leaves] x y
    set driver [odb::dbInst_create $block [$db findMaster [dict get $cells stage]] clkbuf_stage_${slice}_$clock]
    set net [odb::dbNet_create $block clknet_stage_${slice}_$clock]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach item $leaves {
      [sta::sta_to_db_pin [lindex $item 0]] connect $net
    }
    cr_move_to $driver $x $y
    [$driver findITerm A] connect [[[dict get $pin_buffers $slice] findITerm Y] getNet]
    dict set ::cr_stage_chains $slice [list $driver]
    puts "slice_clocks: $slice stage registers on [llength $leaves] leaves"
  }
  global_connect

  # Lengthen each stage chain while its registers are early at every
  # corner, and take the last buffer out again if it put them more than
  # tolerance ps late at any corner.
  set_propagated_clock [all_clocks]
  set tolerance [dict get $cells tolerance]
  foreach slice $slices {
    set sinks [lmap iterm [dict get $::cr_stage_pins $slice] {lindex [cr_pin_item $iterm] 0}]
    for {set count 0} {$count < 16} {incr count} {
      estimate_parasitics -placement
      set pin_means [cr_mean_arrival [list [get_pins $slice/$clock]]]
      set targets [dict map {corner pin} $pin_means {expr {$pin + [dict get $insertions $corner] + $offset}}]
      set means [cr_mean_arrival $sinks]
      set errors [dict values [dict map {corner mean} $means {expr {$mean - [dict get $targets $corner]}}]]
      puts [format "slice_clocks: %s stage registers %s against %s" $slice [cr_format_means $means] [cr_format_means $targets]]
      if {[tcl::mathfunc::max {*}$errors] > $tolerance && $count > 0} {
        set head [lindex [dict get $::cr_stage_chains $slice] 0]
        set input [[$head findITerm A] getNet]
        set output [[$head findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        dict set ::cr_stage_chains $slice [lrange [dict get $::cr_stage_chains $slice] 1 end]
        break
      }
      if {[tcl::mathfunc::max {*}$errors] >= 0} {
        break
      }
      set head [lindex [dict get $::cr_stage_chains $slice] 0]
      set input [[$head findITerm A] getNet]
      lassign [[$head findITerm A] getAvgXY] ok x y
      set name clkbuf_delay_${slice}_${clock}_$count
      set buffer [odb::dbInst_create $block [$db findMaster [dict get $cells delay]] $name]
      set net [odb::dbNet_create $block clknet_delay_${slice}_${clock}_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$head findITerm A] connect $net
      cr_move_to $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.27}]
      global_connect
      dict set ::cr_stage_chains $slice [linsert [dict get $::cr_stage_chains $slice] 0 $buffer]
    }

    # size the chain's first buffer to the nearest fit at every corner
    set head [lindex [dict get $::cr_stage_chains $slice] 0]
    set best ""
    set best_error 1e9
    foreach cell [dict get [cr_tree_candidates] buffer] {
      $head swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set pin_means [cr_mean_arrival [list [get_pins $slice/$clock]]]
      set targets [dict map {corner pin} $pin_means {expr {$pin + [dict get $insertions $corner] + $offset}}]
      set error [cr_arrival_error [cr_mean_arrival $sinks] $targets]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $head swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    set pin_means [cr_mean_arrival [list [get_pins $slice/$clock]]]
    set targets [dict map {corner pin} $pin_means {expr {$pin + [dict get $insertions $corner] + $offset}}]
    puts [format "slice_clocks: %s stage chain of %d buffers, head %s: %s against %s" $slice \
      [llength [dict get $::cr_stage_chains $slice]] [regsub {_ASAP7_75t} $best ""] \
      [cr_format_means [cr_mean_arrival $sinks]] [cr_format_means $targets]]
  }
}

# Leaves of one slice's stage registers, recorded as that slice's leaves.
proc cr_stage_leaves {slice items cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set inputs {}
  foreach group [cr_bisect $items 20] {
    set index [llength $inputs]
    set name clkbuf_stage_${slice}_leaf_$index
    set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [sta::sta_to_db_pin [lindex $item 0]] connect $net
    }
    lassign [cr_centre $group] x y
    cr_move_to $buffer $x $y
    lappend inputs [cr_input_item $buffer]
  }
  return $inputs
}
