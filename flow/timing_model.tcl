set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
source flow/view_constraints.tcl
view_constraints $mode
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

set views $::env(VIEWS_DIR)
set name [expr {$mode eq "func" ? "bfc_$corner" : "bfc_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name bfc $views/$name.model.lib

# write_timing_model leaves out the timing derates and times every check at an ideal input
# slew, so the port arcs are taken again from the block's own slacks, at each data and clock
# slew of the tables, and set into the model by flow/liberty_arcs.py. The outputs are read at
# the constraints' load, which is timed right only once the parasitics are read after it
set_load $::view_load [all_outputs]
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

set period [get_property [get_clocks clk] period]
set data_slews {0 10 20 40 80}
set clock_slews {0 20 40 80 160}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[llength [find_timing_paths -from $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port]]} {
    lappend outputs $port
  }
}

# the fast view is the parent's hold corner, so its outputs take the early arrival
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
set figures [open $views/$name.arcs w]
puts $figures "load $::view_load"
puts $figures "data_slews $data_slews"
puts $figures "clock_slews $clock_slews"

# data and clock slews are swept one at a time, each with the other ideal
set sweep {}
foreach slew $clock_slews {
  lappend sweep $slew 0
}
foreach slew [lrange $data_slews 1 end] {
  lappend sweep 0 $slew
}
foreach {clock_slew data_slew} $sweep {
  set_input_transition $clock_slew [get_ports clk]
  set_input_transition $data_slew [all_inputs -no_clocks]
  foreach port $inputs {
    foreach rf {rise fall} {
      set setup [expr {$period - [get_property $port slack_max_$rf]}]
      set hold [expr {-[get_property $port slack_min_$rf]}]
      puts $figures [format "%s setup %s %g %g %.4f" [get_full_name $port] $rf $clock_slew $data_slew $setup]
      puts $figures [format "%s hold %s %g %g %.4f" [get_full_name $port] $rf $clock_slew $data_slew $hold]
    }
  }
  if {$data_slew != 0} continue
  foreach port $outputs {
    foreach rf {rise fall} {
      set slack [get_property $port slack_${output_side}_$rf]
      set arrival [expr {$output_side eq "max" ? $period - $slack : $slack}]
      puts $figures [format "%s clock_to_output %s %g %.4f" [get_full_name $port] $rf $clock_slew $arrival]
    }
  }
}
close $figures
