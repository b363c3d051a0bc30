set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_RESULTS_DIR)/6_final.odb
source flow/view_constraints.tcl
view_constraints func
read_spef $::env(ECO_RESULTS_DIR)/6_final.spef

# the clock tree is the same in both modes, so one insertion serves both files
lassign [::clock_arrival::measure clk] clock registers means
if {[dict size $means] != 1} {
  error "parent budgets: clk reaches no register, or more than one corner is loaded"
}
set insertion [mean_clock_arrival clk]
set count [dict size $registers]

# the block's own constraints count each port delay from the register nearest the mean, at its late
# arrival for -max and its early arrival for -min, so the parent files take that register's arrivals
set reference [lindex [at_mean_arrival clk] end]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
puts [format "parent budgets: %s at %.1f ps late, %.1f ps early; mean of %d registers %.1f ps at %s" \
  [get_full_name $reference] $late $early $count $insertion $corner]

foreach mode {func shift} {
  set file [open constraints/bfc_$mode.sdc]
  set text [read $file]
  close $file

  set groups {}
  foreach {line group ports} [regexp -all -inline -line {^set (\w+) \[get_ports (\{[^\}]*\})\]$} $text] {
    dict set groups $group $ports
  }
  set delays [regexp -all -inline -line {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) \$(\w+)$} $text]
  if {[llength $delays] != 40} {
    error "parent budgets: [expr {[llength $delays] / 5}] port delays in constraints/bfc_$mode.sdc, expected 8"
  }
  set clock_lines [regexp -all -inline -line {^(?:create_clock|set_clock_uncertainty|set_case_analysis) .*$} $text]
  if {[llength $clock_lines] != 4} {
    error "parent budgets: [llength $clock_lines] clock and case lines in constraints/bfc_$mode.sdc, expected 4"
  }

  set out [open $::env(VIEWS_DIR)/bfc_${mode}_parent_$corner.sdc w]
  puts $out "# bfc $mode constraints for the parent level at the $corner corner, written by flow/parent_budgets.tcl"
  puts $out "# from constraints/bfc_$mode.sdc, whose port delays count from the block's mean clock arrival."
  puts $out "# Here they count from the edge at the clk pin, so they hold the clock arrival at the register"
  puts $out [format "# nearest the mean, %s: %.1f ps late for -max and %.1f ps early for -min" [get_full_name $reference] $late $early]
  puts $out [format "# (routed parasitics, no driving cell on clk; mean of %d registers %.1f ps)." $count $insertion]
  puts $out ""
  foreach line $clock_lines {
    puts $out $line
  }
  puts $out {set_propagated_clock [get_clocks clk]}
  puts $out ""
  foreach {line direction side delay group} $delays {
    if {![dict exists $groups $group]} {
      error "parent budgets: no port group $group in constraints/bfc_$mode.sdc"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    puts $out [format "set_%s_delay -clock clk -%s %.1f \[get_ports %s\]" $direction $side $value [dict get $groups $group]]
  }
  close $out

  # read back on the block, so that a file the parent cannot read fails here
  read_sdc $::env(VIEWS_DIR)/bfc_${mode}_parent_$corner.sdc
}
