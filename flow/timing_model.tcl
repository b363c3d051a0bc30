set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
source flow/view_constraints.tcl
view_constraints func
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

set views $::env(VIEWS_DIR)
write_timing_model -library_name bfc_$corner -cell_name bfc $views/bfc_$corner.model.lib

# write_timing_model leaves out the timing derates, so the port arcs are taken again from the
# block's own slacks and set into the model by flow/liberty_arcs.py; the output arcs at the
# constraints' load, which is timed right only once the parasitics are read after it
set_load $::view_load [all_outputs]
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

# the fast view is the parent's hold corner, so its outputs take the early arrival
set period [get_property [get_clocks clk] period]
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
set figures [open $views/bfc_$corner.arcs w]
puts $figures "load $::view_load"
foreach port [all_inputs -no_clocks] {
  if {![llength [find_timing_paths -from $port]]} continue
  foreach rf {rise fall} {
    set setup [get_property $port slack_max_$rf]
    set hold [get_property $port slack_min_$rf]
    puts $figures [format "%s setup %s %.4f" [get_full_name $port] $rf [expr {$period - $setup}]]
    puts $figures [format "%s hold %s %.4f" [get_full_name $port] $rf [expr {-$hold}]]
  }
}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -to $port]]} continue
  foreach rf {rise fall} {
    set slack [get_property $port slack_${output_side}_$rf]
    set arrival [expr {$output_side eq "max" ? $period - $slack : $slack}]
    puts $figures [format "%s clock_to_output %s %.4f" [get_full_name $port] $rf $arrival]
  }
}
close $figures
