# cr_slice power grid, after pdngen

# Replace the M4 to M5 via arrays on the staging macros' supply pins. Their
# M4 part takes the pin's 96 nm height, an even multiple of M4's 48 nm
# width, which the deck forbids (M4.W.3); the macros' own layout is empty,
# so at the top these shapes stand alone (1,298 markers in top-route-5).
# Each array becomes two VIA45 cuts 58 nm apart on the same strap and pin,
# joined by an M4 bar of 104 x 24 nm, since the two vias' own M4 parts
# stand 12 nm apart (M4.S.2).
set block [ord::get_db_block]
set via45 [[ord::get_db_tech] findVia VIA45]
set m4 [[ord::get_db_tech] findLayer M4]
set swapped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set old {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [string match via4_5_*_96_* [[$box getBlockVia] getName]]} {
        lappend old $box
      }
    }
    foreach box $old {
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_create $swire $via45 [expr {$x - 29}] $y $type
      odb::dbSBox_create $swire $via45 [expr {$x + 29}] $y $type
      odb::dbSBox_create $swire $m4 [expr {$x - 52}] [expr {$y - 12}] [expr {$x + 52}] [expr {$y + 12}] $type
      odb::dbSBox_destroy $box
      incr swapped
    }
  }
}
if {$swapped == 0} {
  error "cr_slice: no M4 to M5 via array found on the staging macros"
}
puts "cr_slice: $swapped M4 to M5 via arrays replaced by VIA45 pairs"
