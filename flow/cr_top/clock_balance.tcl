# Clock tree corrections after the tree builder

# cr_centre_branch_buffers lives in flow/lib/clock_branches.tcl, shared
# with the slice.
source $::env(CR_FLOW_DIR)/lib/clock_branches.tcl

# mean late arrival (ps) at the clock pins of the flip-flops of a clock,
# leaving out the hardened blocks, the macros and the slices' stage
# registers of slice_clocks.tcl
proc cr_flop_arrival {clock} {
  set arrivals {}
  set stage [dict create]
  if {[info exists ::cr_stage_pins]} {
    foreach iterm [concat {*}[dict values $::cr_stage_pins]] {
      dict set stage [[$iterm getInst] getName] 1
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[dict exists $stage [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock_balance: no flip-flop arrivals on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Balance the register tree against the slices' registers, as the plan asks:
# a slice register is clocked at its clk pin's arrival plus the slice's own
# insertion, which its slow view's .insertion file gives for each clock.
# The slices' branch of the tree is every buffer above their clock pins; it
# leaves the rest of the tree at one net. Whichever side of that net is
# early gets buffers there, one at a time, until the two means lie within
# tolerance ps (at most max_buffers).
proc cr_balance_slices {clock slices insertion_file buffer_cell tolerance max_buffers} {
  set fh [open $insertion_file]
  set insertion ""
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^(\S+) ([0-9.]+) \d+$} $line -> name value] && $name eq $clock} {
      set insertion $value
    }
  }
  close $fh
  if {$insertion eq ""} {
    error "clock_balance: no $clock insertion in $insertion_file"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set added 0} {1} {incr added} {
    # the slices' branch: the buffers above their pins, up to the port
    set branch [dict create]
    foreach slice $slices {
      set net [[[$block findInst $slice] findITerm $clock] getNet]
      while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        dict set branch [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
    # the branch's top buffers and the net that feeds them
    set tops {}
    set fork ""
    dict for {name -} $branch {
      set net [[[$block findInst $name] findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $branch [[$driver getInst] getName]]} {
        continue
      }
      if {$fork ne "" && $net ne $fork} {
        error "clock_balance: the slices' $clock branch starts on two nets"
      }
      set fork $net
      lappend tops $name/A
    }
    set others {}
    foreach pin [$fork getITerms] {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      if {![$pin isOutputSignal] && $name ni $tops} {
        lappend others $name
      }
    }
    if {[llength $others] == 0} {
      error "clock_balance: nothing but the slices on [$fork getName]"
    }

    estimate_parasitics -placement
    set top [cr_flop_arrival $clock]
    set sum 0
    set text {}
    foreach slice $slices {
      set arrival [get_property [get_pins $slice/$clock] arrival_max_rise]
      lappend text [format "%s %.1f" $slice $arrival]
      set sum [expr {$sum + $arrival + $insertion}]
    }
    set late [expr {$sum / [llength $slices] - $top}]
    puts [format "clock_balance: %s flip-flops at %.1f ps, slice pins %s, slice insertion %.1f: slices %.1f ps late" \
      $clock $top [join $text ", "] $insertion $late]
    if {abs($late) <= $tolerance} {
      break
    }
    if {$added >= $max_buffers} {
      puts "clock_balance: stopped at $max_buffers buffers"
      break
    }
    set loads [expr {$late > 0 ? $others : $tops}]
    set sum_x 0
    set sum_y 0
    foreach name $loads {
      set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
      lassign [[$inst findITerm [lindex [split $name /] end]] getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / double([llength $loads]) / $dbu}]
    set y [expr {$sum_y / double([llength $loads]) / $dbu + 1.0}]
    set name clkbuf_balance_${clock}_$added
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name $name -net_name clknet_balance_${clock}_$added
    puts "clock_balance: $name ahead of [join $loads {, }]"
  }
}
