source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file dirname [info script]]/timing_figures.tcl
set block [ord::get_db_block]
set eco $::env(ECO_RESULTS_DIR)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_slack "eco start"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# with nothing to repair, the routed database is the final one, and the router is not run again
# (the SDC sets no fanout limit, and OpenSTA's fanout count crashes without one)
set violations [list [expr {[sta::worst_slack -max] < 0}] [expr {[sta::worst_slack -min] < 0}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "eco: setup miss, hold miss, slew and capacitance violations: $violations"
if {$violations eq {0 0 0 0}} {
  foreach suffix {odb sdc v def spef} {
    file copy -force $::env(RESULTS_DIR)/6_final.$suffix $eco/6_final.$suffix
  }
  puts "eco: nothing to repair; the routed database is copied unchanged"
  report_clock_figures "eco"
  report_slack "eco"
  exit
}

# each net's pins with their cells, places and masters, so that only changed nets lose their wires
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set nets_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] && \
    [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {1000 250}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added (fill not counted), $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# outputs under the final names, in the eco variant's folder
write_db $eco/6_final.odb
write_sdc $eco/6_final.sdc
write_verilog -remove_cells [find_physical_only_masters] $eco/6_final.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco/6_final.def

# extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $eco/6_final.spef
}
report_clock_figures "eco"
report_slack "eco"
report_check_types -max_slew -max_capacitance -max_fanout -violators
