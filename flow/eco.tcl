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

# chain ends near the mean clock arrival: the sign-off counts a register at a scan port among the
# port registers, so a chain end more than 30 ps from the mean at either corner changes places
# with the nearest register of its chain that lies within 15 ps of it at both, or else with the
# register of its chain nearest the mean
lassign [::clock_arrival::measure clk] clock_name latencies means
set offsets {}
dict for {pin corners} $latencies {
  set worst 0.0
  dict for {corner time} $corners {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  dict set offsets [sta::sta_to_db_inst [$pin instance]] $worst
}

# the iterm on a net that leads, through buffers alone, to a flop's SI or to a scan output
proc scan_entry {net} {
  if {[$net getBTermCount] > 0 && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
    return [list "" ""]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inst]
    }
    if {[string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [llength [set found [scan_entry $next]]]} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return {}
}

set swaps 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set entries {}
  while {1} {
    set found [scan_entry $net]
    if {![llength $found]} {
      error "eco: chain $chain breaks at [$net getName]"
    }
    lassign $found entry flop
    if {$flop eq ""} {
      break
    }
    lappend order $flop
    dict set entries $flop $entry
    set net [[$flop findITerm QN] getNet]
  }
  set exit $entry
  foreach position [list 0 [expr {[llength $order] - 1}]] {
    set end [lindex $order $position]
    if {![dict exists $offsets $end] || [dict get $offsets $end] <= 30e-12} {
      continue
    }
    lassign [$end getLocation] x y
    # the nearest within 15 ps, or else the one nearest the mean
    set best ""
    foreach flop [lrange $order 1 end-1] {
      if {![dict exists $offsets $flop]} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set offset [dict get $offsets $flop]
      set rank [list [expr {max($offset, 15e-12)}] [expr {abs($fx - $x) + abs($fy - $y)}]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0] || \
        ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
        set best [list $rank $flop]
      }
    }
    if {$best eq "" || [dict get $offsets [lindex $best 1]] >= [dict get $offsets $end]} {
      puts "eco: chain $chain end [$end getName] [format %.1f [expr {[dict get $offsets $end] * 1e12}]] ps from the mean, no register of its chain nearer the mean"
      continue
    }
    set other [lindex $best 1]
    set index [lsearch -exact $order $other]
    set order [lreplace [lreplace $order $index $index $end] $position $position $other]
    puts [format "eco: chain %d end %s %.1f ps from the mean changes places with %s (%.1f ps)" $chain [$end getName] \
      [expr {[dict get $offsets $end] * 1e12}] [$other getName] [expr {[dict get $offsets $other] * 1e12}]]
    incr swaps
  }

  # each link moves with the register it captures into
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set entry [dict get $entries $flop]
    if {[$entry getNet] ne $previous} {
      $entry disconnect
      $entry connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {$exit ne "" && [$exit getNet] ne $previous} {
    $exit disconnect
    $exit connect $previous
  }
}
puts "eco: $swaps chain ends moved"

# with nothing to repair, the routed database is the final one, and the router is not run again
# (the SDC sets no fanout limit, and OpenSTA's fanout count crashes without one)
# the routed block keeps a hold margin of its own (ECO_HOLD_MARGIN, ps; see the specification's
# Timing budget for its derivation), so that a hold path under it is repaired here as a miss
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
set violations [list [expr {[sta::worst_slack -max] < 0}] [expr {[sta::worst_slack -min] < $eco_hold_margin}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $swaps]
puts "eco: setup miss, hold miss, slew and capacitance violations, chain ends moved: $violations"
if {$violations eq {0 0 0 0 0}} {
  foreach suffix {odb sdc v def spef} {
    file copy -force $::env(RESULTS_DIR)/6_final.$suffix $eco/6_final.$suffix
  }
  puts "eco: nothing to repair; the routed database is copied unchanged"
  report_clock_figures "eco"
  report_slack "eco"
  exit
}

remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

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
