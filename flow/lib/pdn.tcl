# Power grid procedures

# A grid over every instance of a macro whose supply pins run on M4: M5
# straps across the pins at the given width and pitch (um), joined to the
# pins below and to the core grid's M6 straps above.
proc add_macro_grid {name cell width pitch} {
  define_pdn_grid -name $name -voltage_domains {CORE} -macro -cells $cell \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $name -layer M5 -width $width -spacing 0.072 \
    -pitch $pitch -offset [expr {$pitch / 2.0}]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
