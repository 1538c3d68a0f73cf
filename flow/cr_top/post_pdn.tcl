# cr_top power grid, after pdngen

# Each slice has 208 M5 pins on its north edge, 0.432 um apart in groups of
# 13, and the north strip's VSS M6 strap runs 0.16 um above them. A core M5
# strap (0.12 um wide, so 0.072 um to any wire) within a pin pitch of such a
# pin leaves its wire no way out, which stopped top-route-4 at 42 spacing
# faults. Every M5 strap pair of the north strip that stands within `clear`
# um of a slice pin is moved, with its via stacks, into the nearest free gap
# of the pin field, in steps that keep the M3 to M5 grids; a pair with no
# gap left is removed. The procedure stops if a strap is still too near.
proc cr_clear_pin_fields {cell {clear 0.3} {step 0.144}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear_dbu [expr {round($clear * $dbu)}]
  set step_dbu [expr {round($step * $dbu)}]
  set moved 0
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set ib [$inst getBBox]
    set x0 [$ib xMin]
    set x1 [$ib xMax]
    set top [$ib yMax]
    # the block's M5 pins on its north edge
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geom [$iterm getGeometries] {
        lassign $geom layer rect
        if {[$layer getName] eq "M5" && [$rect yMax] == $top} {
          lappend pins [list [$rect xMin] [$rect xMax]]
        }
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set pins [lsort -integer -index 0 $pins]
    # gaps between pins (and the block's ends) wide enough for a strap pair
    set gaps {}
    set last $x0
    foreach pin $pins {
      lassign $pin pl pr
      if {$pl - $last >= 2 * $clear_dbu + round(0.312 * $dbu)} {
        lappend gaps [list [expr {($last + $pl) / 2}] $last $pl]
      }
      set last [expr {max($last, $pr)}]
    }
    # the M5 strap pieces wholly above the north edge and within the block
    set straps {}
    foreach net {VSS VDD} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
            continue
          }
          if {[$box yMin] < $top || [$box xMin] < $x0 || [$box xMax] > $x1} {
            continue
          }
          lappend straps [list [$box xMin] [$box xMax] $box $swire]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    # group side-by-side straps into pairs
    set groups {}
    set group {}
    foreach strap $straps {
      if {[llength $group] > 0 && [lindex $strap 0] - [lindex $group end 1] > 2 * $clear_dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $strap
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
    # groups near a pin move; the others keep their gap
    set used {}
    set movers {}
    foreach group $groups {
      set gl [lindex $group 0 0]
      set gr [lindex $group end 1]
      set near 0
      foreach pin $pins {
        lassign $pin pl pr
        if {$pl < $gr + $clear_dbu && $pr > $gl - $clear_dbu} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend movers $group
        continue
      }
      foreach gap $gaps {
        lassign $gap gc left right
        if {$gl < $right && $gr > $left} {
          lappend used $gc
        }
      }
    }
    foreach group $movers {
      set gl [lindex $group 0 0]
      set gr [lindex $group end 1]
      # nearest free gap
      set centre [expr {($gl + $gr) / 2}]
      set best ""
      foreach gap $gaps {
        set gc [lindex $gap 0]
        if {$gc in $used} {
          continue
        }
        if {$best eq "" || abs($gc - $centre) < abs($best - $centre)} {
          set best $gc
        }
      }
      # shapes of the group: its straps and every via or fill shape on them
      set shapes {}
      foreach strap $group {
        lassign $strap sl sr box swire
        foreach other [$swire getWires] {
          if {[$other yMin] < [$box yMin] || [$other yMax] > [$box yMax]} {
            continue
          }
          if {[$other xMin] < $sl || [$other xMax] > $sr} {
            continue
          }
          lappend shapes [list $other $swire]
        }
      }
      if {$best eq ""} {
        foreach shape $shapes {
          odb::dbSBox_destroy [lindex $shape 0]
        }
        incr removed
        continue
      }
      lappend used $best
      set dx [expr {round(double($best - $centre) / $step_dbu) * $step_dbu}]
      foreach shape $shapes {
        lassign $shape box swire
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          odb::dbSBox_create $swire $via [expr {$vx + $dx}] $vy $type
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] \
            [expr {[$box xMin] + $dx}] [$box yMin] \
            [expr {[$box xMax] + $dx}] [$box yMax] $type
        }
        odb::dbSBox_destroy $box
      }
      incr moved
    }
    # no M5 strap piece above the edge may stay near a pin
    foreach net {VSS VDD} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] < $top} {
            continue
          }
          foreach pin $pins {
            lassign $pin pl pr
            if {$pl < [$box xMax] + $clear_dbu && $pr > [$box xMin] - $clear_dbu} {
              error "cr_clear_pin_fields: $net strap at [expr {[$box xMin] / double($dbu)}] um still within $clear um of a pin of [$inst getName]"
            }
          }
        }
      }
    }
  }
  puts "cr_clear_pin_fields: $moved strap groups moved, $removed removed, out of $cell pin fields"
}

cr_clear_pin_fields cr_slice

# pdngen stops each M5 strap 0.5 um short of the south edge, where the
# act_data pins are, and 0.8 um short of the line-buffer macros, so the
# rails beyond got no via. Under the first line-buffer group the bottom VSS
# rail was fed only from 60 um away and dropped 27.1 mV (top-route-6). Each
# M5 strap end that stops short of a rail of its own net gets an M3 jumper
# from its nearest via stack to that rail, unless the jumper would touch a
# block.
proc cr_join_short_straps {{reach 1.2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set added 0
  foreach net {VSS VDD} {
    set wires [[$block findNet $net] getSWires]

    # the net's followpin rails, by height
    set rails [dict create]
    foreach swire $wires {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
          dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
      }
    }

    foreach swire $wires {
      set vias {}
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL"
            && [string match VIA23* [[$box getBlockVia] getName]]} {
          lappend vias $box
        }
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set strap_x0 [$box xMin]
        set strap_x1 [$box xMax]
        foreach end {low high} {
          # the nearest rail beyond this end that runs under the strap
          set end_y [expr {$end eq "low" ? [$box yMin] : [$box yMax]}]
          set target ""
          dict for {rail_y spans} $rails {
            set gap [expr {$end eq "low" ? $end_y - $rail_y : $rail_y - $end_y}]
            if {$gap <= 0 || $gap > $reach_dbu} {
              continue
            }
            foreach span $spans {
              if {[lindex $span 0] <= $strap_x0 && [lindex $span 1] >= $strap_x1} {
                if {$target eq "" || abs($rail_y - $end_y) < abs($target - $end_y)} {
                  set target $rail_y
                }
              }
            }
          }
          if {$target eq ""} {
            continue
          }

          # the strap's via stack nearest this end
          set nearest ""
          foreach via $vias {
            lassign [$via getViaXY] vx vy
            if {$vx < $strap_x0 || $vx > $strap_x1 || $vy < [$box yMin] || $vy > [$box yMax]} {
              continue
            }
            if {$nearest eq "" || abs($vy - $end_y) < abs([lindex $nearest 2] - $end_y)} {
              set nearest [list $via $vx $vy]
            }
          }
          if {$nearest eq ""} {
            continue
          }
          lassign $nearest via vx vy
          set block_via [$via getBlockVia]
          set jumper {}
          foreach shape [$block_via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M3"} {
              set jumper [list [$shape getTechLayer] \
                [expr {$vx + [$shape xMin]}] [expr {min($vy, $target) + [$shape yMin]}] \
                [expr {$vx + [$shape xMax]}] [expr {max($vy, $target) + [$shape yMax]}]]
            }
          }
          if {$jumper eq ""} {
            error "cr_join_short_straps: [$block_via getName] has no M3 shape"
          }
          lassign $jumper layer jx0 jy0 jx1 jy1
          set clear 1
          foreach bbox $blocks {
            if {$jx0 < [$bbox xMax] && $jx1 > [$bbox xMin] && $jy0 < [$bbox yMax] && $jy1 > [$bbox yMin]} {
              set clear 0
            }
          }
          if {!$clear} {
            continue
          }
          odb::dbSBox_create $swire $block_via $vx $target [$via getWireShapeType]
          odb::dbSBox_create $swire $layer $jx0 $jy0 $jx1 $jy1 [$via getWireShapeType]
          incr added
        }
      }
    }
  }
  puts "cr_join_short_straps: $added M3 jumpers from short M5 straps to their rails"
}

cr_join_short_straps
