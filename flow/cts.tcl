source [file dirname [info script]]/timing_figures.tcl
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the x (um) of the cell origin that puts a cell of the given width midway between an M9 strap
# of each supply net, nearest to x and inside the core: a clock buffer's current then runs at
# most a quarter pitch along its M1 rails to a rail via stack of each net (run 09's input port
# buffer, 5.3 um from its VSS stack at the west edge, dropped VSS by 3.4%)
proc between_straps {block x width} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {double([$core xMin]) / $dbu}]
  set right [expr {double([$core xMax]) / $dbu}]
  set origin [expr {$left + $::m9_offset + $::m9_pitch / 4}]
  set step [expr {$::m9_pitch / 2}]
  set best ""
  set k [expr {int(floor(($x + $width / 2 - $origin) / $step)) - 2}]
  foreach i {0 1 2 3 4} {
    set middle [expr {$origin + ($k + $i) * $step}]
    set origin_x [expr {$middle - $width / 2}]
    if {$origin_x < $left + 0.5 || $origin_x + $width > $right - 0.5} {
      continue
    }
    if {$best eq "" || abs($origin_x - $x) < abs($best - $x)} {
      set best $origin_x
    }
  }
  if {$best eq ""} {
    error "between_straps: no place between straps near x = $x"
  }
  return $best
}

# srams back on their clock gates
foreach {inst_name net_name} $::sram_clock_pins {
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# an ICGx1 alone drives a macro clock pin at 160 ps of slew at the typical corner, so each
# sram takes its clock through a buffer beside the pin
foreach {inst_name net_name} $::sram_clock_pins {
  set box [[[$block findInst $inst_name] findITerm clk] getBBox]
  insert_buffer -net [get_nets -of_objects [get_pins $inst_name/clk]] -load_pins [get_pins $inst_name/clk] \
    -buffer_cell BUFx8_ASAP7_75t_L -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clkmacro -net_name clkmacronet
}
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the tree builder gives the hundred ungated registers, spread over the die, a shallow tree whose
# leaves drive sinks up to 80 um away (200 ps of slew at the slow corner), so on a net with more
# than 60 ps each group of registers far from its driver gets a buffer of its own beside it
set clock_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
set far_distance [expr {25 * $dbu}]
set cluster_radius [expr {10 * $dbu}]
set leaf_buffers 0
foreach net $clock_nets {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  if {$slew <= [sta::time_sta_ui 60e-12]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set members {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 2 * $cluster_radius} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set pins [lmap sink $members {get_pins [[[lindex $sink 0] getInst] getName]/CLK}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members] / double($dbu)}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members] / double($dbu)}]
    set width [expr {[[[ord::get_db] findMaster BUFx8_ASAP7_75t_L] getWidth] / double($dbu)}]
    set centre_x [between_straps $block $centre_x $width]
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list $centre_x $centre_y] -buffer_name clkleaf_$leaf_buffers -net_name clkleafnet_$leaf_buffers
    incr leaf_buffers
  }
}
puts "clock tree: $leaf_buffers leaf buffers beside registers far from their leaf"
estimate_parasitics -placement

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
      lassign [$inst getLocation] x y
      lappend taps [list [$inst getName] [late_arrival [$inst getName]/Y] $output $x $y]
      lappend nets $output
    }
  }
}

# the clock gate, if any, that the pin's clock passes through: a pin behind a gate stays on its
# branch, since a trunk tap would clock it past the gate's enable
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# with a reach, the tap near the pin whose arrival is within 15 ps of the target, since the wire
# to a far tap adds its own delay; without one, the latest tap ahead of the target
proc hang {iterm target taps reach} {
  if {[set gate [gate_above $iterm]] ne ""} {
    return ""
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach tap $taps {
    lassign $tap name arrival net tap_x tap_y
    if {$reach > 0} {
      set error [expr {abs($arrival - $target)}]
      if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach && $error <= [sta::time_sta_ui 15e-12] && \
        ($best eq "" || $error < [lindex $best 0])} {
        set best [list $error $tap]
      }
    } elseif {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 1 1])} {
      set best [list [expr {$target - $arrival}] $tap]
    }
  }
  if {$best eq ""} {
    return ""
  }
  set tap [lindex $best 1]
  $iterm disconnect
  $iterm connect [lindex $tap 2]
  return [format "%s, %.1f ps from its target" [[lindex $tap 2] getName] [expr {[lindex $tap 1] - $target}]]
}

# mean offset of some register clock pins from the registers' mean arrival at the start of the moves,
# at each corner, in seconds: the same midway latency as the port budgets' measure, taken only at
# these pins (the whole measure takes over a minute)
proc group_offsets {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set latency [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    dict for {corner time} [dict get $latency clk] {
      dict lappend offsets $corner [expr {$time - [dict get $::port_means $corner]}]
    }
  }
  return [dict map {corner values} $offsets {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# the larger of the group's offsets at the two corners
proc group_error {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

lassign [::clock_arrival::measure clk] name latencies means
set mean [dict get $means slow]
set ::port_means $means
set mean_ui [sta::time_sta_ui $mean]

# an sram gate and its macro pin add about 150 ps at the slow corner, so each gate moves up the
# register tree to the buffer output that clocks its macro 100 ps ahead of the registers' mean
# arrival at the slow corner; the macros' 50 ps hold then needs no buffers at their inputs, and
# the request paths into them keep about 300 ps of setup slack (run 11: 402.7 ps at least)
set sram_lead [sta::time_sta_ui 100e-12]
foreach {inst_name net_name} $::sram_clock_pins {
  set gate [driver_of [$block findNet $net_name]]
  set gate_name [$gate getName]
  set target [expr {[late_arrival $gate_name/CLK] - ([late_arrival $inst_name/clk] - $mean_ui) - $sram_lead}]
  set moved [hang [$gate findITerm CLK] $target $taps 0]
  set above [gate_above [$gate findITerm CLK]]
  puts "clock tree: $gate_name [expr {$moved ne "" ? "on $moved" : $above ne "" ? "stays behind the clock gate $above" : "stays, no tap ahead of its target"}]"
}

# the weight banks' write gates sat on the trunk 38.9 ps after the merge engine's registers at
# FF (run 11, 790 hold buffers on the merge's writes), so each moves to the tap that clocks its
# registers at the merge engine's mean arrival
proc registers_behind {inst} {
  set found {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || $load eq $inst} {
        continue
      }
      if {[[$load getMaster] isSequential]} {
        lappend found [dict get $::clock_pins [string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [[$load getMaster] getName]] || [string match INV* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set merge_clocks {}
set ::clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pins [get_full_name $pin] $pin
  if {[string match u_merge.* [get_full_name $pin]]} {
    lappend merge_clocks $pin
  }
}
set merge_mean [mean_late $merge_clocks]
foreach gate [$block getInsts] {
  if {![string match u_weights.*.u_request.u_write_gate.u_icg [$gate getName]]} {
    continue
  }
  set gate_name [$gate getName]
  set registers [registers_behind $gate]
  if {![llength $registers]} {
    puts "clock tree: $gate_name drives no register, stays"
    continue
  }
  # the tap's arrival leaves out the wire from a far tap to the gate: in run 15 the gates hung within
  # 4.3 ps of their targets, but their registers ended 15 to 70 ps after the merge engine's mean at
  # the slow corner. The twelve taps nearest the target by arrival are tried in turn, and the one
  # that puts the registers nearest the merge engine's mean, as measured, is kept
  set input [$gate findITerm CLK]
  set before [expr {[mean_late $registers] - $merge_mean}]
  set target [expr {[late_arrival $gate_name/CLK] - $before}]
  set ranked {}
  foreach tap $taps {
    lappend ranked [list [expr {abs([lindex $tap 1] - $target)}] [lindex $tap 2]]
  }
  set best [list [expr {abs($before)}] [$input getNet] $before]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    set tap_net [lindex $entry 1]
    if {$tap_net eq [$input getNet]} {
      continue
    }
    $input disconnect
    $input connect $tap_net
    estimate_parasitics -placement
    set offset [expr {[mean_late $registers] - [mean_late $merge_clocks]}]
    if {abs($offset) < [lindex $best 0]} {
      set best [list [expr {abs($offset)}] $tap_net $offset]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  puts [format "clock tree: %s, %d registers %.1f ps from the merge engine's mean, on %s, now %.1f ps" $gate_name \
    [llength $registers] $before [[lindex $best 1] getName] [lindex $best 2]]
}

# hangs a gate's, buffer's or register's clock input on a tap that brings its port registers nearer
# the mean; returns the tap (empty if none) and the group's offset in seconds
proc hang_group {iterm pin pins taps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set before [group_offsets $pins]
  set original [$iterm getNet]
  set target [expr {[late_arrival $pin] - [sta::time_sta_ui [dict get $before slow]]}]
  # a nearer tap first; the wider reaches serve a branch whose taps nearby all arrive too late;
  # a move stands only if the group then lies nearer the mean at both corners, since the wire to
  # a far tap adds a delay that the tap's arrival leaves out (four collector registers went from
  # 16.8 to 48.6 ps)
  set moved ""
  set after $before
  foreach reach {60 120 200} {
    set moved [hang $iterm $target $taps [expr {$reach * $dbu}]]
    if {$moved eq ""} {
      continue
    }
    set after [group_offsets $pins]
    if {[group_error $after] < [group_error $before]} {
      break
    }
    $iterm disconnect
    $iterm connect $original
    set moved ""
    set after $before
  }
  set above [gate_above $iterm]
  puts [format "clock tree: %s, %.1f / %.1f ps from the mean, %s" [get_full_name $pin] \
    [sta::time_sta_ui [dict get $before slow]] [sta::time_sta_ui [dict get $before fast]] \
    [expr {$moved ne "" ? [format "now on %s; the group %.1f / %.1f ps from the mean" $moved \
      [sta::time_sta_ui [dict get $after slow]] [sta::time_sta_ui [dict get $after fast]]] : \
      $above ne "" ? "stays behind the clock gate $above" : "stays, no nearer tap brings it closer"}]]
  return [list $moved [group_error $after]]
}

# the clock input of a gate or buffer whose branch holds port registers goes to the tap that brings
# them nearest the mean at both corners: tried in turn are the twelve taps within 120 um whose
# arrival lies nearest the one that puts them at the mean at the slow corner
proc best_tap {input pins taps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$input getInst] getLocation] x y
  set name [[$input getInst] getName]/[[$input getMTerm] getName]
  set offsets [group_offsets $pins]
  set target [expr {[late_arrival $name] - [sta::time_sta_ui [dict get $offsets slow]]}]
  set ranked {}
  foreach tap $taps {
    lassign $tap tap_name arrival tap_net tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= 120 * $dbu && $tap_net ne [$input getNet]} {
      lappend ranked [list [expr {abs($arrival - $target)}] $tap]
    }
  }
  set before $offsets
  set best [list [group_error $offsets] [$input getNet] $offsets]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    set tap [lindex $entry 1]
    $input disconnect
    $input connect [lindex $tap 2]
    set offsets [group_offsets $pins]
    if {[group_error $offsets] < [lindex $best 0]} {
      set best [list [group_error $offsets] [lindex $tap 2] $offsets]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  puts [format "clock tree: %s, %d port registers %.1f / %.1f ps from the mean, on %s, now %.1f / %.1f ps" $name \
    [llength $pins] [sta::time_sta_ui [dict get $before slow]] [sta::time_sta_ui [dict get $before fast]] \
    [[lindex $best 1] getName] [sta::time_sta_ui [dict get [lindex $best 2] slow]] \
    [sta::time_sta_ui [dict get [lindex $best 2] fast]]]
  return [lindex $best 0]
}

# the ungated port registers of each side stand together in their column: they get one leaf buffer
# of their own, whose input goes to the trunk tap that brings them nearest the mean at both corners
proc hang_side {name cells taps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterms {}
  foreach cell $cells {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {[gate_above $iterm] eq ""} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] < 2} {
    return
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]

  # gathered on the net that holds most of them, then buffered
  set nets {}
  foreach iterm $iterms {
    dict incr nets [[$iterm getNet] getName]
  }
  set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement

  # a column over 15 um long is split between two buffers: one BUFx12 over the 67 input port
  # registers (27 um) gave 59.3 ps of clock-pin slew at TT in run 15
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] 1]}]]
  set span [expr {([lindex $sorted end 1] - [lindex $sorted 0 1]) / double($dbu)}]
  if {$span > 15.0} {
    set half [expr {[llength $sorted] / 2}]
    set parts [list south [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] \
      north [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
  } else {
    set parts [list "" $iterms]
  }
  set width [expr {[[[ord::get_db] findMaster BUFx12_ASAP7_75t_L] getWidth] / double($dbu)}]
  foreach {part members} $parts {
    set suffix [expr {$part eq "" ? $name : "${name}_$part"}]
    set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/CLK}]
    set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
    set part_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
    set part_x [between_straps $block $centre_x $width]
    estimate_parasitics -placement
    insert_buffer -net [get_nets [[[lindex $members 0] getNet] getName]] -load_pins $pins \
      -buffer_cell BUFx12_ASAP7_75t_L -location [list $part_x $part_y] -buffer_name clkport_$suffix \
      -net_name clkportnet_$suffix
    set buffer [driver_of [[lindex $members 0] getNet]]
    best_tap [$buffer findITerm A] $pins $taps
  }
}

set inputs [get_ports {in_valid in_sym in_data* rst_n}]
hang_side input [get_fanout -from $inputs -endpoints_only -only_cells -flat] $taps
hang_side output [get_fanin -to [get_ports out_*] -startpoints_only -only_cells -flat] $taps

set again {}
# port registers at the mean: a gate or leaf buffer whose branch holds port registers, or an
# ungated port register, moves to the tap near it that puts them there
set port_registers [port_registers]

# port registers by the gate, leaf or port buffer, or else the net, that their clock leaves the
# trunk through: {key {{pin offset} ...}}
proc port_groups {latencies mean port_registers} {
  set groups {}
  dict for {pin corners} $latencies {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set offset [expr {[dict get $corners slow] - $mean}]
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    set key [$net getName]
    while {[set driver [driver_of $net]] ne ""} {
      if {[string match ICG* [[$driver getMaster] getName]] || [string match clkleaf_* [$driver getName]] || \
        [string match clkport_* [$driver getName]]} {
        set key [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $key [list $pin $offset]
  }
  return $groups
}
set groups [port_groups $latencies $mean $port_registers]
dict for {key members} $groups {
  set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  if {abs($offset) < 12e-12} {
    continue
  }
  set gate [$block findInst $key]
  if {$gate eq "NULL" && [llength $members] > 4} {
    # many ungated port registers on one leaf: hung one by one on a tap, they would load it
    # (113 ps of clock slew at the slow corner); they get a buffer of their own beside them,
    # whose input is then hung
    set pins [lmap member $members {lindex $member 0}]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
    # the hangs above changed the database under the timer (EST-0104 without this)
    estimate_parasitics -placement
    set width [expr {[[[ord::get_db] findMaster BUFx8_ASAP7_75t_L] getWidth] / double($dbu)}]
    set centre_x [between_straps $block $centre_x $width]
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list $centre_x $centre_y] -buffer_name clkport_$leaf_buffers -net_name clkportnet_$leaf_buffers
    incr leaf_buffers
    set gate [driver_of [[[sta::sta_to_db_inst [[lindex $pins 0] instance]] findITerm CLK] getNet]]
    set key [$gate getName]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] clock_name latencies means
    set mean_now [dict get $means slow]
    set offsets {}
    foreach pin $pins {
      dict for {measured corners} $latencies {
        if {[get_full_name $measured] eq [get_full_name $pin]} {
          lappend offsets [expr {[dict get $corners slow] - $mean_now}]
        }
      }
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts [format "clock tree: %d ungated port registers behind %s, %.1f ps from the mean" [llength $pins] $key \
      [sta::time_sta_ui $offset]]
  }
  if {$gate ne "NULL"} {
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set hangs [list [list [$gate findITerm $input] [get_pins $key/$input]]]
  } else {
    set hangs [lmap member $members {list [[sta::sta_to_db_inst [[lindex $member 0] instance]] findITerm CLK] \
      [lindex $member 0]}]
  }
  set pins [lmap member $members {lindex $member 0}]
  if {$gate ne "NULL"} {
    best_tap [lindex $hangs 0 0] $pins $taps
    continue
  }
  foreach entry $hangs {
    lassign $entry iterm pin
    if {abs([lindex [hang_group $iterm $pin $pins $taps] 1]) > 20e-12} {
      lappend again [list $iterm $pin $pins]
    }
  }
}

# a second round for groups still over 20 ps away: the pin's arrival now holds the wire from its
# tap, so the new target allows for it
foreach entry $again {
  lassign $entry iterm pin pins
  hang_group $iterm $pin $pins $taps
}

# a last round over every group as it now stands, since the moves of other branches change a
# group's load and the mean (rst_q ended 44.2 ps from the mean without it)
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name latencies means
set ::port_means $means
dict for {key members} [port_groups $latencies [dict get $means slow] $port_registers] {
  set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  if {abs($offset) <= 20e-12} {
    continue
  }
  set pins [lmap member $members {lindex $member 0}]
  set gate [$block findInst $key]
  if {$gate ne "NULL"} {
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    best_tap [$gate findITerm $input] $pins $taps
  } elseif {[llength $members] <= 4} {
    foreach pin $pins {
      hang_group [[sta::sta_to_db_inst [$pin instance]] findITerm CLK] $pin $pins $taps
    }
  } else {
    puts [format "clock tree: %d port registers on %s, %.1f ps from the mean, stay" [llength $members] $key \
      [sta::time_sta_ui $offset]]
  }
}

estimate_parasitics -placement
report_clock_figures "clock tree"
report_slack "clock tree"

repair_timing_helper -max_buffer_percent 40
# hold buffers for the pins at the top of the narrow store channels find room only
# beyond the placer's default reach of 100 rows (DPL-0036 with 24 cells)
detailed_placement -max_displacement {1000 250}
check_placement -verbose

estimate_parasitics -placement
report_clock_figures "clock tree repaired"
report_slack "clock tree repaired"
report_typical_clock_slew "clock tree repaired"
