set corner $::env(CLOCK_REPORT_CORNER)
set odb $::env(CLOCK_REPORT_ODB)
set spef $::env(CLOCK_REPORT_SPEF)
set out $::env(CLOCK_REPORT_OUT)
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    error "clock report: $file is missing"
  }
}

# corner libraries
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "clock report: the corner must be slow, typical or fast, not $corner"
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  if {![file readable $lib]} {
    error "clock report: $lib is missing"
  }
  read_liberty $lib
}

read_db $odb
set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/bfc_func.sdc
foreach instance [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $instance] eq "" && [get_pins -quiet -of_objects $instance] ne ""} {
    error "clock report: [get_full_name $instance] has no $tag Liberty cell"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# rising arrival midway between early and late, as the port budgets count it
proc arrival {iterm} {
  set pin [pin_of $iterm]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc unit_of {name} {
  set parts [split [plain $name] .]
  if {[string match g_lane* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  if {[lindex $parts 0] in {u_ctrl u_collector u_cfg u_merge u_weights u_output u_raw0 u_raw1 u_cinv}} {
    return [lindex $parts 0]
  }
  return top
}

# clock network from the port through buffers, inverters and gates
set tree [open $out/tree_$corner.tsv w]
puts $tree "cell\tmaster\tkind\tarea_um2\tparent\tdepth\tgates\tarrival_in_ps\tarrival_out_ps"
set pins [open $out/clock_pins_$corner.tsv w]
puts $pins "pin\tkind\tunit\tgate\tdriver\tdepth\tgates\tearly_ps\tlate_ps\tarrival_ps"
set queue [list [list [[$block findBTerm clk] getNet] - 0 0]]
set cells 0
set sinks 0
set register_sum 0.0
set registers 0
set ::gate_of(-) -
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parent depth gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && $pin eq "clk"} {
      set kind macro
    } elseif {[string match SDF* $master] && $pin eq "CLK"} {
      set kind register
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set kind gate
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set kind [expr {[string match BUF* $master] ? "buffer" : "inverter"}]
      set output [$inst findITerm Y]
    } else {
      error "clock report: unexpected clock load [plain [$inst getName]]/$pin ($master)"
    }
    if {$kind in {macro register}} {
      puts $pins [join [list [plain [$inst getName]]/$pin $kind [unit_of [$inst getName]] $::gate_of($parent) $parent \
        $depth $gates [format %.2f [get_property [pin_of $iterm] arrival_min_rise]] \
        [format %.2f [get_property [pin_of $iterm] arrival_max_rise]] [format %.2f [arrival $iterm]]] \t]
      incr sinks
      if {$kind eq "register"} {
        set register_sum [expr {$register_sum + [arrival $iterm]}]
        incr registers
      }
      continue
    }
    set name [plain [$inst getName]]
    set next_gates [expr {$gates + ($kind eq "gate")}]
    set ::gate_of($name) [expr {$kind eq "gate" ? $name : $::gate_of($parent)}]
    set arrival_out ""
    if {[$output getNet] ne "NULL"} {
      set arrival_out [format %.2f [arrival $output]]
      lappend queue [list [$output getNet] $name [expr {$depth + 1}] $next_gates]
    } else {
      set kind load
    }
    puts $tree [join [list $name $master $kind [format %.4f [area $inst]] $parent [expr {$depth + 1}] $next_gates \
      [format %.2f [arrival $iterm]] $arrival_out] \t]
    incr cells
  }
}
close $tree
close $pins
if {!$cells || !$sinks} {
  error "clock report: clk reaches $cells tree cells and $sinks clock pins"
}

# the registers' mean against the port budgets' own measure
lassign [::clock_arrival::measure clk] name measured means
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
if {[dict size $measured] != $registers || abs($mean - $register_sum / $registers) > 0.05} {
  error [format "clock report: %d registers at a mean of %.2f ps, the port budgets' measure gives %d at %.2f ps" \
    $registers [expr {$register_sum / $registers}] [dict size $measured] $mean]
}
puts [format "clock report: %s, %d tree cells, %d clock pins, registers' mean %.2f ps" $corner $cells $sinks $mean]

# hold buffers are classed at the fast corner only, where repair put them
if {$corner ne "fast"} {
  exit
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# register, macro and logic pins and ports past a run of hold buffers
proc captures {iterm} {
  set net [$iterm getNet]
  set found [lmap bterm [$net getBTerms] {list port [$bterm getName]}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[is_hold_buffer [$load getInst]]} {
      lappend found {*}[captures [[$load getInst] findITerm Y]]
    } else {
      lappend found [list pin $load]
    }
  }
  return $found
}

proc worst_hold {args} {
  set paths [find_timing_paths {*}$args -path_delay min]
  if {![llength $paths]} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]]]
}

sta::worst_slack_cmd min
set rows [open $out/hold_buffers_$corner.tsv w]
puts $rows "buffer\tmaster\tarea_um2\tend\tend_kind\tlaunch\tslack_ps\tends"
set count 0
set by_end {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    error "clock report: [plain [$inst getName]] is a $master, not a buffer"
  }
  set ends [captures [$inst findITerm Y]]
  if {![llength $ends]} {
    error "clock report: [plain [$inst getName]] drives nothing"
  }

  # each end as it is timed: register and macro pins by the worst hold path to them, the rest by
  # the worst hold path through the buffer
  set timed {}
  foreach end $ends {
    lassign $end type object
    if {$type eq "port"} {
      set key $object
      set end_kind port
    } else {
      set key [plain [[$object getInst] getName]]/[[$object getMTerm] getName]
      set cell [$object getInst]
      if {[[$cell getMaster] isBlock]} {
        set end_kind macro
      } elseif {[string match SDF* [[$cell getMaster] getName]]} {
        set end_kind [[$object getMTerm] getName]
      } elseif {[string match ICG* [[$cell getMaster] getName]]} {
        set end_kind gate_[[$object getMTerm] getName]
      } else {
        set end_kind logic
      }
    }
    # scan_en is held in func, so a buffer on its net keeps the pin it meets, untimed
    if {$end_kind in {logic port}} {
      lassign [worst_hold -through [get_pins [$inst getName]/Y]] launch timed_key slack
      if {$timed_key ne "-"} {
        set key $timed_key
        set pin [get_pins $key]
        set end_kind [expr {[string match fakeram* [get_name [[$pin instance] cell]]] ? "macro" : [get_property $pin lib_pin_name]}]
      }
    } else {
      if {![dict exists $by_end $key]} {
        dict set by_end $key [worst_hold -to [get_pins [pin_of $object]]]
      }
      lassign [dict get $by_end $key] launch - slack
    }
    lappend timed [list $key $end_kind $launch $slack]
  }

  # a buffer with several ends is listed by its macro end, else its scan end, else the first
  set chosen [lindex $timed 0]
  foreach preferred {SI macro} {
    foreach end $timed {
      if {[lindex $end 1] eq $preferred} {
        set chosen $end
      }
    }
  }
  lassign $chosen key end_kind launch slack
  puts $rows [join [list [plain [$inst getName]] $master [format %.4f [area $inst]] $key $end_kind $launch $slack \
    [llength $ends]] \t]
  incr count
}
close $rows
if {!$count} {
  error "clock report: no hold buffer in $odb"
}
puts "clock report: $count hold buffers, [dict size $by_end] register and macro pins timed"
