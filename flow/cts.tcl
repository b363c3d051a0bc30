source [file dirname [info script]]/timing_figures.tcl
set block [ord::get_db_block]

# srams back on their clock gates
foreach {inst_name net_name} $::sram_clock_pins {
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# an sram gate and its macro pin add about 150 ps at the slow corner, so each gate moves up the
# register tree to the buffer output that puts its macro's clock at the registers' mean arrival
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fakeram* [[[$pin instance] cell] name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# taps are the buffers of the free-running trunk, ahead of every clock gate
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend taps [list [$inst getName] [late_arrival [$inst getName]/Y] $output]
      lappend nets $output
    }
  }
}
foreach {inst_name net_name} $::sram_clock_pins {
  set gate ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set gate_name [$gate getName]
  set target [expr {[late_arrival $gate_name/CLK] - ([late_arrival $inst_name/clk] - $mean)}]
  set best ""
  foreach tap $taps {
    lassign $tap tap_name arrival net
    if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 1])} {
      set best $tap
    }
  }
  if {$best ne ""} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 2]
    puts [format "clock tree: %s on %s, %.1f ps before its target" $gate_name [[lindex $best 2] getName] \
      [expr {$target - [lindex $best 1]}]]
  }
}
estimate_parasitics -placement
report_clock_figures "clock tree"
report_slack "clock tree"

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_figures "clock tree repaired"
report_slack "clock tree repaired"
