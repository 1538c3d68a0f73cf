# Standard cell area by cell class
#
# usage: AREA_BEFORE=ODB AREA_AFTER=ODB [AREA_STAGES="ODB ..."]
#        openroad -exit -no_init -no_splash -threads 4 scripts/cell_class_area.tcl
# Compares the instances of two databases by name and sorts the standard
# cells added, removed and resized between them into classes. AREA_STAGES
# lists the databases between the two in flow order; each is compared with
# AREA_BEFORE as well, and the growth is put down to the stage that made
# it. Utilization is reproduced as scripts/measure_targets.tcl measures it.
# Reports only.

proc fail {message} {
  puts "cell_class_area: FAIL  $message"
  exit 1
}
proc say {text} {
  puts "cell_class_area: $text"
  flush stdout
}

# check the inputs
foreach name {AREA_BEFORE AREA_AFTER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set paths [list $::env(AREA_BEFORE)]
if {[info exists ::env(AREA_STAGES)]} {
  lappend paths {*}$::env(AREA_STAGES)
}
lappend paths $::env(AREA_AFTER)
set labels {}
foreach path $paths {
  if {![file isfile $path] || ![file readable $path]} {
    fail "no readable database $path"
  }
  set label [file rootname [file tail $path]]
  if {$label in $labels} {
    fail "two databases are named $label"
  }
  lappend labels $label
}
set before_label [lindex $labels 0]
set after_label [lindex $labels end]
set later_labels [lrange $labels 1 end]

# Name patterns of the cells that the flow adds. The ECO stage
# (flow/lib/eco.tcl) runs the resizer's own repair commands, so its cells
# carry the same names and are told apart only by the stage.
set clock_patterns {clkbuf* clkload* delaybuf* clock_split*}
set setup_patterns {rebuffer* split* clone* gate_clone*}
set electrical_patterns {wire* load_slew* max_length* max_cap* fanout*}
set port_patterns {input* output*}
set input_buffers {input* scan_in_buffer_*}
set output_buffers {output* scan_out_buffer_*}
set std_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_FEEDTHRU}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc name_prefix {name} {
  if {[regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix]} {
    return $prefix
  }
  return ""
}

proc threshold {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return "-"
}

# Sort a master into the standard cells or the excluded ones. Macros are
# block masters, taps and endcaps are CORE_WELLTAP or ENDCAP masters or
# TAPCELL*, fillers and decaps are CORE_SPACER masters or FILLER* and
# DECAP*.
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    return filler
  }
  if {$type in $::std_types} {
    return cell
  }
  return "unknown $type"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach net [output_nets $inst] {
    if {[string match clknet* [$net getName]]} {
      return 1
    }
  }
  return 0
}

proc is_port_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match BUF* [[$inst getMaster] getName]] \
    && ([matches $name $::input_buffers] || [matches $name $::output_buffers])}]
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro input"
  }
  if {[is_register $inst] && $pin eq "SI"} {
    return "scan in (SI)"
  }
  if {[is_register $inst] && $pin eq "D"} {
    return "D pin"
  }
  return "other logic"
}

# Follow a hold chain to its loads. Port buffers are looked through, since
# repair puts hold buffers between a port and its buffer.
proc hold_loads {inst} {
  set loads {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] || [is_port_buffer $load]} {
        lappend loads {*}[hold_loads $load]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

proc hold_kind {inst} {
  set kinds {}
  foreach load [hold_loads $inst] {
    if {[string match *dbBTerm* $load]} {
      lappend kinds "output port"
    } else {
      lappend kinds [load_kind $load]
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 0} {
    return ""
  }
  if {[llength $kinds] > 1} {
    return "several kinds"
  }
  return [lindex $kinds 0]
}

# class an added cell by its name and connections
proc added_class {inst} {
  set name [$inst getName]
  if {[string match hold* $name]} {
    set kind [hold_kind $inst]
    if {$kind eq ""} {
      return ""
    }
    return "hold buffer, $kind"
  }
  if {[string match clkload* $name]} {
    return "clock tree dummy load"
  }
  if {[matches $name $::clock_patterns] || [on_clock_net $inst]} {
    return "clock tree buffer"
  }
  if {[matches $name $::setup_patterns]} {
    return "setup repair"
  }
  if {[matches $name $::electrical_patterns]} {
    return "slew, cap and length repair"
  }
  if {[matches $name $::port_patterns]} {
    return "port buffer"
  }
  set prefix [name_prefix $name]
  if {$prefix eq ""} {
    return ""
  }
  return "other, $prefix*"
}

# class a removed cell by its name alone
proc removed_class {inst} {
  set name [$inst getName]
  if {[string match hold* $name]} {
    return "removed, hold buffer"
  }
  if {[matches $name $::clock_patterns]} {
    return "removed, clock tree"
  }
  if {[matches $name $::setup_patterns] || [matches $name $::electrical_patterns]} {
    return "removed, repair buffer"
  }
  if {[matches $name $::port_patterns]} {
    return "removed, port buffer"
  }
  if {[is_register $inst]} {
    return "removed, register"
  }
  return "removed, logic"
}

proc open_database {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return $database
}

# Survey a database. Areas are kept in database units squared, so that the
# sums close exactly.
proc survey {block} {
  set masters [dict create]
  set kinds [dict create]
  set sums [dict create cell 0 tap 0 filler 0 macro 0 target_cells 0 target_taps 0 target_macros 0]
  set counts [dict create cell 0 tap 0 filler 0 macro 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set kind [master_kind $master]
    if {[string match unknown* $kind]} {
      lappend unknown "[$inst getName] ([$master getName], [lindex $kind 1])"
      continue
    }
    dict set masters [$inst getName] [list [$master getName] $area]
    dict set kinds [$inst getName] $kind
    dict incr sums $kind $area
    dict incr counts $kind

    # utilization terms of scripts/measure_targets.tcl
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr sums target_macros $area
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr sums target_taps $area
    } elseif {$type ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
      dict incr sums target_cells $area
    }
  }
  if {[llength $unknown] > 0} {
    puts [join [lrange $unknown 0 19] "\n"]
    fail "[llength $unknown] instances of unknown master type"
  }
  set core [$block getCoreArea]
  return [dict create masters $masters kinds $kinds sums $sums counts $counts \
    core [expr {[$core dx] * [$core dy]}] dbu [$block getDbUnitsPerMicron]]
}

proc add_to {table_name class area} {
  upvar $table_name table
  if {![dict exists $table $class]} {
    dict set table $class [list 0 0]
  }
  lassign [dict get $table $class] count sum
  dict set table $class [list [incr count] [expr {$sum + $area}]]
}

# Compare a later database with the first one by instance name.
proc compare {first later block} {
  set table [dict create]
  set classes [dict create]
  set unclassed {}
  set first_masters [dict get $first masters]
  set first_kinds [dict get $first kinds]
  dict for {name entry} [dict get $later masters] {
    if {[dict get $later kinds $name] ne "cell"} {
      continue
    }
    lassign $entry master area
    if {![dict exists $first_masters $name]} {
      set class [added_class [$block findInst $name]]
      if {$class eq ""} {
        lappend unclassed "$name ($master)"
        continue
      }
      add_to table $class $area
      dict set classes $name $class
      continue
    }
    if {[dict get $first_kinds $name] ne "cell"} {
      fail "$name is a [dict get $first_kinds $name] in one database and a cell in the other"
    }
    lassign [dict get $first_masters $name] first_master first_area
    if {$first_master eq $master} {
      continue
    }
    if {$area > $first_area} {
      set class "resized up"
    } elseif {$area < $first_area} {
      set class "resized down"
    } else {
      set class "resized, same area"
    }
    add_to table $class [expr {$area - $first_area}]
    dict set classes $name $class
  }
  if {[llength $unclassed] > 0} {
    puts [join [lrange $unclassed 0 49] "\n"]
    fail "[llength $unclassed] added cells in no class"
  }
  return [list $table $classes]
}

proc removed {first later first_block} {
  set table [dict create]
  set classes [dict create]
  dict for {name entry} [dict get $first masters] {
    if {[dict get $first kinds $name] ne "cell" || [dict exists [dict get $later masters] $name]} {
      continue
    }
    set class [removed_class [$first_block findInst $name]]
    add_to table $class [expr {-[lindex $entry 1]}]
    dict set classes $name $class
  }
  return [list $table $classes]
}

proc microns2 {area dbu} {
  return [expr {double($area) / $dbu / $dbu}]
}

proc utilization {survey} {
  set sums [dict get $survey sums]
  return [expr {100.0 * ([dict get $sums target_cells] + [dict get $sums target_taps] \
    + [dict get $sums target_macros]) / [dict get $survey core]}]
}

# print rows as a table with a header
proc print_table {header rows} {
  set widths {}
  foreach field $header {
    lappend widths [string length $field]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set format ""
  set index 0
  foreach width $widths {
    append format [expr {$index == 0 ? "%-${width}s" : "  %${width}s"}]
    incr index
  }
  puts [format $format {*}$header]
  foreach row $rows {
    puts [format $format {*}$row]
  }
}

set class_order {
  "hold buffer, scan in (SI)" "hold buffer, D pin" "hold buffer, macro input"
  "hold buffer, output port" "hold buffer, other logic" "hold buffer, several kinds"
  "clock tree buffer" "clock tree dummy load" "setup repair" "slew, cap and length repair"
  "port buffer"
}

proc ordered {classes} {
  set known {}
  foreach class $::class_order {
    if {$class in $classes} {
      lappend known $class
    }
  }
  set others [lsort [lsearch -all -inline -glob $classes other,*]]
  set removed [lsort [lsearch -all -inline -glob $classes removed,*]]
  set resized [lsort [lsearch -all -inline -glob $classes resized*]]
  return [concat $known $others $removed $resized]
}

# read the first database
say "reading $before_label from [lindex $paths 0]"
set first_database [open_database [lindex $paths 0]]
set first_block [[$first_database getChip] getBlock]
set first [survey $first_block]
set dbu [dict get $first dbu]
set core [dict get $first core]
set surveys [dict create $before_label $first]
set stage_tables [dict create]

# compare each later database with the first
foreach label $later_labels path [lrange $paths 1 end] {
  say "reading $label from $path"
  set database [open_database $path]
  set block [[$database getChip] getBlock]
  set later [survey $block]
  if {[dict get $later core] != $core || [dict get $later dbu] != $dbu} {
    fail "$label has another core or unit than $before_label"
  }
  lassign [compare $first $later $block] table classes
  lassign [removed $first $later $first_block] lost lost_classes
  set table [dict merge $table $lost]
  set classes [dict merge $classes $lost_classes]
  dict set surveys $label $later
  dict set stage_tables $label $table

  # The closing sum is exact, since the areas are integers.
  set growth 0
  dict for {class entry} $table {
    incr growth [lindex $entry 1]
  }
  set measured [expr {[dict get $later sums cell] - [dict get $first sums cell]}]
  if {$growth != $measured} {
    fail [format "%s: the classes add %.3f um2, the cells grew %.3f um2" $label \
      [microns2 $growth $dbu] [microns2 $measured $dbu]]
  }
  say [format "%s: %d classes close on %.3f um2 of growth" $label [dict size $table] [microns2 $growth $dbu]]

  if {$label eq $after_label} {
    set after_database $database
    set after_block $block
    set after $later
    set after_classes $classes
  } else {
    odb::dbDatabase_destroy $database
  }
}

# Put each added or removed cell down to the first stage after which it is
# present, or absent, to the end, and each resize to the stage of each
# change of master.
set stage_area [dict create]
set stage_count [dict create]
dict for {name class} $after_classes {
  set previous [expr {[dict exists $first masters $name] ? [dict get $first masters $name] : ""}]
  set added_at ""
  foreach label $later_labels {
    set masters [dict get $surveys $label masters]
    set current [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
    if {[string match resized* $class]} {
      if {$current ne "" && $current ne $previous} {
        dict incr stage_area "$class|$label" [expr {[lindex $current 1] - [lindex $previous 1]}]
        set previous $current
      }
    } elseif {($current eq "") != ($previous eq "")} {
      set added_at $label
      set previous $current
    }
  }
  if {![string match resized* $class]} {
    set area [expr {[dict exists $first masters $name] ? -[lindex [dict get $first masters $name] 1] \
      : [lindex [dict get $after masters $name] 1]}]
    dict incr stage_area "$class|$added_at" $area
    dict incr stage_count "$class|$added_at"
  }
}

# report the utilization as scripts/measure_targets.tcl does
puts ""
say "utilization as scripts/measure_targets.tcl: (cells + taps + macros) / core"
set rows {}
foreach label $labels {
  set survey [dict get $surveys $label]
  set sums [dict get $survey sums]
  lappend rows [list $label \
    [format "%.2f%%" [utilization $survey]] \
    [format "%.3f" [microns2 [dict get $sums target_cells] $dbu]] \
    [format "%.3f" [microns2 [dict get $sums target_taps] $dbu]] \
    [format "%.3f" [microns2 [dict get $sums target_macros] $dbu]] \
    [format "%.3f" [microns2 [dict get $survey core] $dbu]] \
    [format "%.3f" [microns2 [dict get $sums cell] $dbu]] \
    [dict get $survey counts cell] \
    [dict get $survey counts filler] \
    [dict get $survey counts tap] \
    [dict get $survey counts macro]]
}
print_table {database utilization "cells um2" "taps um2" "macros um2" "core um2" "std cells um2" \
  "std cells" fillers taps macros} $rows
foreach label $labels {
  set sums [dict get $surveys $label sums]
  set difference [expr {[dict get $sums target_cells] - [dict get $sums cell]}]
  if {$difference != 0} {
    say [format "%s: the measure_targets cells exceed the standard cells by %.3f um2" \
      $label [microns2 $difference $dbu]]
  }
}

# report each stage against the first
foreach label $later_labels {
  set table [dict get $stage_tables $label]
  set rows {}
  set total 0
  foreach class [ordered [dict keys $table]] {
    lassign [dict get $table $class] count area
    incr total $area
    lappend rows [list $class $count [format "%.3f" [microns2 $area $dbu]] \
      [format "%.3f" [expr {100.0 * $area / $core}]]]
  }
  lappend rows [list "total" "" [format "%.3f" [microns2 $total $dbu]] \
    [format "%.3f" [expr {100.0 * $total / $core}]]]
  puts ""
  say "$label against $before_label"
  print_table {class count um2 points} $rows
}

# report the growth to the last database by the stage that made it
set rows {}
set table [dict get $stage_tables $after_label]
set totals [dict create]
foreach class [ordered [dict keys $table]] {
  lassign [dict get $table $class] count area
  set row [list $class $count [format "%.3f" [microns2 $area $dbu]] \
    [format "%.3f" [expr {100.0 * $area / $core}]]]
  foreach label $later_labels {
    set key "$class|$label"
    set part [expr {[dict exists $stage_area $key] ? [dict get $stage_area $key] : 0}]
    dict incr totals $label $part
    if {[string match resized* $class]} {
      lappend row [expr {$part == 0 ? "" : [format "%.3f" [microns2 $part $dbu]]}]
    } else {
      set number [expr {[dict exists $stage_count $key] ? [dict get $stage_count $key] : 0}]
      lappend row [expr {$number == 0 ? "" : [format "%d / %.3f" $number [microns2 $part $dbu]]}]
    }
  }
  lappend rows $row
}
set row [list total "" [format "%.3f" [microns2 [expr {[dict get $after sums cell] - [dict get $first sums cell]}] $dbu]] \
  [format "%.3f" [expr {100.0 * ([dict get $after sums cell] - [dict get $first sums cell]) / $core}]]]
foreach label $later_labels {
  lappend row [format "%.3f" [microns2 [dict get $totals $label] $dbu]]
}
lappend rows $row
puts ""
say "$after_label against $before_label by stage (count / um2 added, or um2 of resizing)"
print_table [concat {class count um2 points} $later_labels] $rows

# report the threshold changes of resized cells
set flavours [dict create]
dict for {name class} $after_classes {
  if {![string match resized* $class]} {
    continue
  }
  lassign [dict get $first masters $name] old_master old_area
  lassign [dict get $after masters $name] new_master new_area
  set key "[threshold $old_master] to [threshold $new_master]"
  add_to flavours $key [expr {$new_area - $old_area}]
}
set rows {}
foreach key [lsort [dict keys $flavours]] {
  lassign [dict get $flavours $key] count area
  lappend rows [list $key $count [format "%.3f" [microns2 $area $dbu]]]
}
puts ""
say "resized cells by threshold, $after_label against $before_label"
print_table {threshold count um2} $rows

# list the other classes by name prefix
set others [lsearch -all -inline -glob [dict keys $table] other,*]
if {[llength $others] > 0} {
  puts ""
  say "added cells in no named class, by name prefix"
  foreach class $others {
    lassign [dict get $table $class] count area
    say [format "  %-30s %5d cells %10.3f um2" [string range $class 7 end] $count [microns2 $area $dbu]]
  }
}

# Describe each hold chain of the last database: the pin that drives its
# head, its length, its load, and for a register load whether the launching
# register sits on the same clock net.
proc short_master {inst} {
  return [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
}

proc describe_pin {term} {
  if {[string match *dbBTerm* $term]} {
    return [list [$term getName] port]
  }
  set inst [$term getInst]
  return [list "[$inst getName]/[[$term getMTerm] getName]" [short_master $inst]]
}

proc describe_driver {term} {
  if {[string match *dbBTerm* $term]} {
    return [list "input port" 0]
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list "macro output" 0]
  }
  if {[is_register $inst]} {
    return [list "register" 0]
  }
  if {[matches [$inst getName] $::input_buffers]} {
    return [list "input port" 0]
  }
  return [list "logic" [logic_depth $inst]]
}

# count the cells of logic back to the nearest register, port or macro
proc logic_depth {inst} {
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 1} {$depth <= 12} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [input_iterms $cell] {
        set net [$iterm getNet]
        if {[$net getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          return $depth
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock] || [is_register $source] || [matches [$source getName] $::input_buffers]} {
          return $depth
        }
        if {![dict exists $seen [$source getName]]} {
          dict set seen [$source getName] 1
          lappend next $source
        }
      }
    }
    set front $next
  }
  return "13+"
}

proc clock_net_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# find the driver ahead of a cell, looking through input port buffers
proc upstream_driver {inst} {
  set inputs [input_iterms $inst]
  if {[llength $inputs] != 1} {
    fail "[$inst getName] has [llength $inputs] connected inputs"
  }
  set net [[lindex $inputs 0] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      fail "[$inst getName] has no driver"
    }
    return $port
  }
  if {[is_port_buffer [$driver getInst]]} {
    return [upstream_driver [$driver getInst]]
  }
  return $driver
}

proc hold_count {inst} {
  set count [expr {[string match hold* [$inst getName]] ? 1 : 0}]
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([string match hold* [$load getName]] || [is_port_buffer $load])} {
        incr count [hold_count $load]
      }
    }
  }
  return $count
}

set chains {}
foreach inst [$after_block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set driver [upstream_driver $inst]
  if {![string match *dbBTerm* $driver] && [string match hold* [[$driver getInst] getName]]} {
    continue
  }
  lassign [describe_driver $driver] driver_kind depth
  set load [lindex [hold_loads $inst] 0]
  set leaf ""
  if {$driver_kind eq "register" && ![string match *dbBTerm* $load] && [is_register [$load getInst]]} {
    set launch [clock_net_of [$driver getInst]]
    set capture [clock_net_of [$load getInst]]
    set leaf [expr {$launch eq $capture ? "same clock net" : "other clock net"}]
  }
  lappend chains [list $name $driver_kind $depth [describe_pin $driver] [hold_count $inst] \
    [hold_kind $inst] [describe_pin $load] $leaf]
}

# summarize the hold chains by load and driver
if {[llength $chains] == 0} {
  puts ""
  say [format "PASS %s %.2f%% against %s %.2f%%, %.3f points, no hold buffers" $after_label \
    [utilization $after] $before_label [utilization $first] [expr {[utilization $after] - [utilization $first]}]]
  exit 0
}
set summary [dict create]
set buffers [dict create]
foreach chain $chains {
  lassign $chain head driver_kind depth driver_pin length kind load_pin leaf
  set driver_text $driver_kind
  if {$driver_kind eq "logic"} {
    set driver_text "logic, depth $depth"
  }
  if {$leaf ne ""} {
    append driver_text ", $leaf"
  }
  dict incr summary "$kind|$driver_text"
  dict incr buffers "$kind|$driver_text" $length
}
set rows {}
foreach key [lsort [dict keys $summary]] {
  lassign [split $key |] kind driver_text
  set count [dict get $summary $key]
  lappend rows [list $kind $driver_text $count [dict get $buffers $key] \
    [format "%.2f" [expr {double([dict get $buffers $key]) / $count}]]]
}
puts ""
say "hold chains of $after_label by load and by the driver of the chain"
print_table {load driver chains buffers "buffers a chain"} $rows

set lengths [dict create]
foreach chain $chains {
  dict incr lengths [lindex $chain 4]
}
set rows {}
foreach length [lsort -integer [dict keys $lengths]] {
  lappend rows [list $length [dict get $lengths $length]]
}
puts ""
say "hold chains of $after_label by length"
print_table {buffers chains} $rows

# group the chains from input ports by port bus
set ports [dict create]
foreach chain $chains {
  lassign $chain head driver_kind depth driver_pin length kind
  if {$driver_kind ne "input port"} {
    continue
  }
  set bus [regsub {\[[0-9]+\]$} [lindex $driver_pin 0] ""]
  dict incr ports "$bus|$kind"
  dict incr ports "$bus|$kind|buffers" $length
}
set rows {}
foreach key [lsort [dict keys $ports]] {
  if {[string match *|buffers $key]} {
    continue
  }
  lassign [split $key |] bus kind
  lappend rows [list $bus $kind [dict get $ports $key] [dict get $ports "$key|buffers"]]
}
puts ""
say "hold chains of $after_label from input ports, by port"
print_table {port load chains buffers} $rows

# print a sample of each load kind
puts ""
say "sample hold chains of $after_label, driver pin to load pin"
set by_kind [dict create]
foreach chain [lsort -index 0 -dictionary $chains] {
  dict lappend by_kind [lindex $chain 5] $chain
}
foreach kind [lsort [dict keys $by_kind]] {
  set list [dict get $by_kind $kind]
  set step [expr {max(1, [llength $list] / 6)}]
  for {set index 0} {$index < [llength $list] && $index < 6 * $step} {incr index $step} {
    lassign [lindex $list $index] head driver_kind depth driver_pin length kind load_pin leaf
    say [format "  %-14s %s (%s, %s) -> %d from %s -> %s (%s) %s" $kind {*}$driver_pin \
      $driver_kind $length $head {*}$load_pin $leaf]
  }
}

puts ""
say [format "PASS %s %.2f%% against %s %.2f%%, %.3f points" $after_label [utilization $after] \
  $before_label [utilization $first] [expr {[utilization $after] - [utilization $first]}]]
