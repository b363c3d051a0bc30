# the port budgets' own measure of the clock arrival, which a written SDC no longer sources
source /opt/signoff/sdc.tcl

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %-4s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# registers on port paths; scan_en is held in the functional mode, so it starts none
# registers that meet a port in the func mode: the scan ports are left out, since with scan_en
# held at 0 scan_in reaches no register's next state and scan_out shows no functional register
# (counted in, the chain heads made the clock tree move clock gates nested under a unit's root
# gate onto the trunk, past the root gate's enable)
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en" && ![string match scan_in* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}

# latency at the register clock pins as the port budgets count it, midway between early and late
proc report_clock_figures {stage} {
  lassign [::clock_arrival::measure clk] name pins means
  set port_registers [port_registers]

  foreach corner [dict keys $means] {
    set mean [dict get $means $corner]
    set low Inf
    set high -Inf
    set port_offset 0
    set worst_port ""
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set instance [get_full_name [$pin instance]]
      if {[dict exists $port_registers $instance] && abs($time - $mean) > $port_offset} {
        set port_offset [expr {abs($time - $mean)}]
        set worst_port $instance
      }
    }
    puts [format "%s: %-4s insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" $stage $corner \
      [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
    puts [format "%s: %-4s port registers (%d) at most %.1f ps from the mean, at %s" $stage $corner \
      [dict size $port_registers] [expr {$port_offset * 1e12}] $worst_port]
  }

  set slew 0
  set worst_slew ""
  dict for {pin corners} $pins {
    if {[get_property $pin slew_max] > $slew} {
      set slew [get_property $pin slew_max]
      set worst_slew [get_full_name $pin]
    }
  }
  puts [format "%s: clock pin slew at most %.1f ps (slowest corner), at %s" $stage $slew $worst_slew]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# the clock-pin slew limit applies at the typical corner, which the flow does not load: a session
# of its own reads this database at that corner, with the given spef or placement parasitics
proc report_typical_clock_slew {stage {spef ""}} {
  set base $::env(OBJECTS_DIR)/typical_slew
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script [subst -nocommands {
    foreach file [concat \$::env(TC_NLDM_LIB_FILES) \$::env(ADDITIONAL_LIBS)] {
      read_liberty \$file
    }
    read_db $base.odb
    set ::clock_tree_built 1
    source \$::env(CTS_SDC_FILE)
    if {"$spef" ne ""} {
      read_spef $spef
    } else {
      source \$::env(PLATFORM_DIR)/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    foreach kind {registers macros} {
      set slew 0
      set worst ""
      foreach pin [all_registers -edge_triggered -clock_pins] {
        set macro [string match fakeram* [[[\$pin instance] cell] name]]
        if {\$macro == (\$kind eq "macros") && [get_property \$pin slew_max] > \$slew} {
          set slew [get_property \$pin slew_max]
          set worst [get_full_name \$pin]
        }
      }
      puts [format "typical: %s %.1f %s" \$kind \$slew \$worst]
    }
  }]
  close $script
  set output [exec openroad -no_init -no_splash -exit -threads 1 $base.tcl 2>@1]
  foreach kind {registers macros} {
    if {![regexp -line "^typical: $kind (\\S+) (\\S+)\$" $output -> slew worst]} {
      error "typical corner session gave no clock slew at the $kind:\n[string range $output end-2000 end]"
    }
    puts [format "%s: clock pin slew at the %s at most %.1f ps at the typical corner, at %s" $stage $kind $slew $worst]
  }
  file delete $base.odb $base.tcl
}
