# Hand-off netlist and parasitics

source $::env(SCRIPTS_DIR)/util.tcl

set source $::env(HANDOFF_SOURCE)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)

read_db $source
puts "handoff extract: [[ord::get_db_block] getName] from $source"

# drop fill, taps and other cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only_master $master] || ![has_signal_pins $master]} {
      lappend physical [$master getName]
    }
  }
}

# write the netlist
write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "handoff extract: wrote $netlist"

# extract with the kit's one RC model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "handoff extract: wrote $spef"
