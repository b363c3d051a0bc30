set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
set out $::env(CHECK_DIR)

# block terminals
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set pins [open $out/block.pins w]
  set die [$block getDieArea]
  puts $pins "units [$block getDbUnitsPerMicron]"
  puts $pins "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $pins "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $pins
}

# port arcs from the slacks at the ports, which need no path search: find_timing_paths with a
# transition or the min delay crashed (signal 11) in this session once the parasitics were read
source flow/view_constraints.tcl
view_constraints func
set_load $::view_load [all_outputs]
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

set period [get_property [get_clocks clk] period]
set arcs [open $out/block_$corner.arcs w]
puts $arcs "load $::view_load"
foreach port [all_inputs -no_clocks] {
  if {![llength [find_timing_paths -from $port]]} continue
  foreach rf {rise fall} {
    puts $arcs [format "%s setup %s %.4f" [get_full_name $port] $rf [expr {$period - [get_property $port slack_max_$rf]}]]
    puts $arcs [format "%s hold %s %.4f" [get_full_name $port] $rf [expr {-[get_property $port slack_min_$rf]}]]
  }
}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -to $port]]} continue
  foreach rf {rise fall} {
    puts $arcs [format "%s clock_to_output_max %s %.4f" [get_full_name $port] $rf [expr {$period - [get_property $port slack_max_$rf]}]]
    puts $arcs [format "%s clock_to_output_min %s %.4f" [get_full_name $port] $rf [get_property $port slack_min_$rf]]
  }
}
close $arcs
