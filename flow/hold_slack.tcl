set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
source constraints/bfc_func.sdc

# routed databases are read with their SPEF, earlier ones with placement parasitics
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the clock tree stage estimates clock wires on M5, as flow/cts_prepare.tcl sets
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set endpoints [concat [all_registers -data_pins] \
  [get_pins -of_objects [get_cells -filter is_memory] -filter "direction == input"]]
if {![llength $endpoints]} {
  error "hold slack: no endpoints in $::env(HOLD_ODB)"
}
set out [open $::env(HOLD_OUT) w]
foreach pin $endpoints {
  puts $out "[get_full_name $pin] [get_property $pin slack_min]"
}
close $out
puts "hold slack: [llength $endpoints] endpoints at the $corner corner written to $::env(HOLD_OUT)"
