set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)
file mkdir $out

proc read_rows {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set header [split [lindex $lines 0] \t]
  return [lmap line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    set row
  }]
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real $values]
  return [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
}

# both corners' tables in one summary
proc summarise {out} {
  set classes {}
  set units {}
  foreach row [read_rows $out/hold_buffers_slow.tsv] {
    set class [lindex [split [dict get $row class] /+] 0]
    dict incr classes $class
    if {$class in {functional macro}} {
      dict incr units "$class [dict get $row unit]"
    }
  }
  puts "hold buffers by the pin they end at:"
  dict for {class number} $classes {
    puts [format "  %-12s %5d" $class $number]
  }
  puts "hold buffers on functional and macro paths by the capturing unit:"
  foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "  %-32s %5d" $key $number]
  }

  set slow_rows [read_rows $out/scan_links_slow.tsv]
  set fast_rows [read_rows $out/scan_links_fast.tsv]
  if {[llength $slow_rows] != [llength $fast_rows]} {
    error "the corners' link tables differ in length"
  }
  set kinds {}
  foreach name {buffers buffered violating slow_differences fast_differences clean_differences} {
    set $name {}
  }
  foreach slow $slow_rows fast $fast_rows {
    if {[dict get $slow capture] ne [dict get $fast capture]} {
      error "the corners' link tables differ at [dict get $slow capture]"
    }
    set kind [dict get $slow kind]
    dict incr kinds $kind
    dict incr buffers $kind [dict get $slow buffers]
    if {[dict get $slow buffers] > 0} {
      dict incr buffered $kind
      if {$kind ne "port"} {
        # the link's slack at the fast corner less its buffers' delay
        if {[dict get $fast hold_slack_ps] - [dict get $fast link_delay_ps] < 0} {
          dict incr violating $kind
        }
        dict lappend slow_differences $kind [dict get $slow arrival_difference_ps]
        dict lappend fast_differences $kind [dict get $fast arrival_difference_ps]
      }
    } elseif {$kind ne "port"} {
      dict lappend clean_differences $kind [dict get $fast arrival_difference_ps]
    }
  }
  # violating: buffered links whose slack at the fast corner without their buffers is negative;
  # the rest were buffered only for the repair margin
  puts "scan links by the clocks of their ends (capture less launch arrival, medians, ps):"
  puts [format "  %-9s %6s %9s %8s %9s %13s %13s %18s" kind links buffered buffers violating "slow buffered" "fast buffered" \
    "fast not buffered"]
  dict for {kind number} $kinds {
    puts [format "  %-9s %6d %9d %8d %9d %13s %13s %18s" $kind $number \
      [expr {[dict exists $buffered $kind] ? [dict get $buffered $kind] : 0}] [dict get $buffers $kind] \
      [expr {[dict exists $violating $kind] ? [dict get $violating $kind] : 0}] \
      [median [expr {[dict exists $slow_differences $kind] ? [dict get $slow_differences $kind] : {}}]] \
      [median [expr {[dict exists $fast_differences $kind] ? [dict get $fast_differences $kind] : {}}]] \
      [median [expr {[dict exists $clean_differences $kind] ? [dict get $clean_differences $kind] : {}}]]]
  }
}

# openroad runs this file as its main script, where return fails
if {$corner eq "summary"} {
  summarise $out
  exit
}

# one corner a session
switch $corner {
  slow { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "HOLD_CORNER must be slow or fast, not $corner" }
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(HOLD_ODB)
read_sdc $::env(HOLD_SDC)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd min

set block [ord::get_db_block]

# branches that the clock tree script moved onto trunk taps, from its log
set moved {}
if {[info exists ::env(HOLD_CTS_LOG)]} {
  set log [open $::env(HOLD_CTS_LOG)]
  foreach line [split [read $log] \n] {
    if {[regexp {^clock tree: (\S+)/(CLK|A), .* now on } $line -> name]} {
      dict set moved $name 1
    }
  }
  close $log
  if {![dict size $moved]} {
    error "no moved branch found in $::env(HOLD_CTS_LOG)"
  }
}

proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc early_arrival {iterm} {
  set pin [get_pins [pin_name $iterm]]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# leaf, first clock gate and trunk-hung mark of a register's clock
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set gate ""
  set hung [dict exists $::moved [$inst getName]]
  while {[set driver [driver_of $net]] ne ""} {
    set cell [$driver getInst]
    if {[dict exists $::moved [$cell getName]] || [string match clkport_* [$cell getName]]} {
      set hung 1
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return [list $leaf $gate $hung]
}

proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[string match g_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

# register pins and ports past a run of hold buffers
proc captures {iterm} {
  set found {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[is_hold_buffer [$load getInst]]} {
      lappend found {*}[captures [[$load getInst] findITerm Y]]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc launch_of {buffer} {
  set driver [driver_of [[$buffer findITerm A] getNet]]
  while {$driver ne "" && [is_hold_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

proc link_kind {launch capture} {
  lassign [clock_of $launch] launch_leaf launch_gate launch_hung
  lassign [clock_of $capture] capture_leaf capture_gate capture_hung
  if {$launch_hung || $capture_hung} {
    return trunk
  }
  if {$launch_leaf eq $capture_leaf} {
    return leaf
  }
  if {$launch_gate eq $capture_gate} {
    return gate
  }
  return branches
}

# every scan link in chain order, through its hold buffers
set links [open $out/scan_links_$corner.tsv w]
puts $links "chain\tposition\tlaunch\tcapture\tkind\tlaunch_gate\tcapture_gate\tarrival_difference_ps\tbuffers\thold_slack_ps\tdistance_um\tlink_delay_ps"
set dbu [$block getDbUnitsPerMicron]
set link_of {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set launch ""
  set position 0
  while {1} {
    set next ""
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next $inst
        }
      }
    }
    if {$next eq ""} {
      break
    }

    # only the hold buffers between the link's ends count, not those of the flop's functional loads
    set buffers 0
    set driver [driver_of [[$next findITerm SI] getNet]]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr buffers [is_hold_buffer [$driver getInst]]
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set slack [get_property [get_pins [$next getName]/SI] slack_min]
    if {$launch eq ""} {
      set kind port
      set difference ""
      set launch_gate ""
      set distance ""
      set delay ""
    } else {
      set kind [link_kind $launch $next]
      set difference [format %.1f [expr {[arrival [$next findITerm CLK]] - [arrival [$launch findITerm CLK]]}]]
      set launch_gate [lindex [clock_of $launch] 1]
      lassign [$launch getLocation] x0 y0
      lassign [$next getLocation] x1 y1
      set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
      set delay [format %.1f [expr {[early_arrival [$next findITerm SI]] - [early_arrival [$launch findITerm QN]]}]]
    }
    puts $links [join [list $chain $position [expr {$launch eq "" ? "scan_in\[$chain\]" : [$launch getName]}] [$next getName] \
      $kind $launch_gate [lindex [clock_of $next] 1] $difference $buffers [format %.1f $slack] $distance $delay] \t]
    dict set link_of [$next getName]/SI [list $kind $difference]
    set launch $next
    set net [[$next findITerm QN] getNet]
    incr position
  }
  if {$position == 0} {
    error "scan_in\[$chain\] reaches no scan flop"
  }
}
close $links
if {$chain == 0} {
  error "no scan_in port"
}

# each hold buffer by what it ends at
set rows [open $out/hold_buffers_$corner.tsv w]
puts $rows "buffer\tclass\tcapture\tlaunch\tunit\tkind\tarrival_difference_ps"
set count 0
set through {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr count
  set ends [captures [$inst findITerm Y]]
  if {![llength $ends]} {
    error "[$inst getName] drives nothing"
  }
  set capture [lindex $ends 0]
  set kind ""
  set difference ""
  set launch ""
  set end $capture
  # a buffer at a gate input: the path through it names the register or port it ends at
  if {[[[$capture getInst] getMaster] isBlock] || [[$capture getMTerm] getName] ni {SI D}} {
    set key [pin_name $capture]
    if {![dict exists $through $key]} {
      set path [find_timing_paths -through [get_pins $key] -path_delay min]
      if {![llength $path]} {
        error "no timed path through $key, past [$inst getName]"
      }
      set pin [get_property [lindex $path 0] endpoint]
      set end port
      if {![$pin is_top_level_port]} {
        set end [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      }
      dict set through $key [list $end [get_full_name [get_property [lindex $path 0] startpoint]]]
    }
    lassign [dict get $through $key] end launch
  }
  if {$end eq "port"} {
    set class output
  } elseif {[[[$end getInst] getMaster] isBlock]} {
    set class macro
  } else {
    set class [string map {SI scan D functional SE scan_enable} [[$end getMTerm] getName]]
  }
  if {$class eq "scan"} {
    lassign [dict get $link_of [pin_name $end]] kind difference
    set source [launch_of $inst]
    set launch [expr {$source eq "" ? "port" : [pin_name $source]}]
  } elseif {$launch eq ""} {
    set key [pin_name $end]
    if {![dict exists $through $key]} {
      set path [find_timing_paths -to [get_pins $key] -path_delay min]
      dict set through $key [list $end [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : ""}]]
    }
    set launch [lindex [dict get $through $key] 1]
  }
  if {$end ne $capture} {
    set class "$class/[[$capture getMTerm] getName]"
  }
  set unit [expr {$end eq "port" ? "port" : [unit_of [[$end getInst] getName]]}]
  if {[llength $ends] > 1} {
    append class "+[expr {[llength $ends] - 1}]"
  }
  puts $rows [join [list [$inst getName] $class [expr {$end eq "port" ? [pin_name $capture] : [pin_name $end]}] $launch $unit $kind $difference] \t]
}
close $rows
if {!$count} {
  error "no hold buffer in $::env(HOLD_ODB)"
}
puts "hold buffers: $count at the $corner corner, in $out/hold_buffers_$corner.tsv and $out/scan_links_$corner.tsv"
if {[file exists $out/scan_links_slow.tsv] && [file exists $out/scan_links_fast.tsv]} {
  summarise $out
}
