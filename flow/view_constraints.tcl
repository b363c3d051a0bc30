# the mode's constraints as the timing views are written and checked from: no driving cell on
# any port, since write_timing_model counts it into every arc and the parent times its own
# drivers and clock tree; no port load, since the model's pin capacitance and output tables
# already take the load the parent connects; port delays of zero at the clock port, as the
# model measures them. The shift views leave scan_en free, because a pin held by case analysis
# gets no arc
proc view_constraints {mode} {
  set file [open constraints/bfc_$mode.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_load (\S+) } $text -> ::view_load]} {
    error "view constraints: no set_load in constraints/bfc_$mode.sdc"
  }

  set edits [list \
    driver {^set_driving_cell .*$} 2 \
    load {^set_load .*$} 1 \
    port_delay {^set_(input|output)_delay .*$} 8 \
    mean_arrival {^set outside .*$} 1]
  if {$mode eq "shift"} {
    lappend edits scan_enable {^set_case_analysis 1 \[get_ports scan_en\]$} 1
  }
  foreach {name pattern count} $edits {
    set found [regsub -all -line $pattern $text {} text]
    if {$found != $count} {
      error "view constraints: $found lines of $name in constraints/bfc_$mode.sdc, expected $count"
    }
  }

  set ::clock_tree_built 1
  uplevel #0 $text

  # the clock uncertainty is the parent's to apply, so the arcs leave it out
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
}
