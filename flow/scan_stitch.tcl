set block [ord::get_db_block]
set chains 8

# scan flops by the clock gate (or port) that drives their clock pin
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach bterm [$net getBTerms] {
    set driver [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $driver]
}

proc nearest {flops x y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# the chains start at input registers and end at output registers, whose clock the tree script
# puts at the mean arrival, since the sign-off counts a register at a scan port as a port register
# (a chain end of run 07 stood 52.1 ps before the mean at SS)
proc lowest {cells count} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    lappend found [list $inst [lindex [$inst getLocation] 1]]
  }
  return [lmap entry [lrange [lsort -integer -index 1 $found] 0 [expr {$count - 1}]] {lindex $entry 0}]
}
set heads [lowest [get_fanout -from [get_ports in_data*] -endpoints_only -only_cells -flat] $chains]
set tails [lowest [get_fanin -to [get_ports out_data*] -startpoints_only -only_cells -flat] $chains]
set ends {}
foreach end [concat $heads $tails] {
  dict set ends $end 1
}
set flops [lmap flop $flops {expr {[dict exists $ends [lindex $flop 0]] ? [continue] : $flop}}]

# hilbert index of cell (x, y) on a grid of 2^order cells a side
proc hilbert {order x y} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# one walk through every flop, cut into eight chains of equal length. A link between two leaves
# of the clock tree loses the common path of its clocks, and the derate on the rest needs hold
# buffers even where the arrivals match: in run 07, a link within one leaf took a hold buffer one
# time in fifty, one between two leaves of a clock gate one time in two, and one between two
# gates 1.7 on average. So each clock group is walked whole, nearest flop next, which keeps most
# links within a leaf, and the groups follow a Hilbert curve through their centres from the
# southwest corner, where the scan inputs lie.
set groups {}
foreach flop $flops {
  dict lappend groups [lindex $flop 3] $flop
}
set die [$block getDieArea]
set cell [expr {max([$die dx], [$die dy]) / 63.0}]
set order {}
dict for {group members} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
  lappend order [list [hilbert 6 [expr {int(($x - [$die xMin]) / $cell)}] [expr {int(($y - [$die yMin]) / $cell)}]] $group]
}

set box [[$block findBTerm "scan_in\[0\]"] getBBox]
set x [$box xMin]
set y [$box yMin]
set walk {}
foreach entry [lsort -integer -index 0 $order] {
  set left [dict get $groups [lindex $entry 1]]
  while {[llength $left]} {
    set index [nearest $left $x $y]
    lassign [lindex $left $index] flop x y group
    lappend walk [lindex $left $index]
    set left [lreplace $left $index $index]
  }
}

set count [llength $walk]
set first 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set head [lindex $heads $chain]
  [$head findITerm SI] connect $previous
  set previous [[$head findITerm QN] getNet]
  set group ""
  foreach entry [lrange $walk $first [expr {$first + $length - 1}]] {
    lassign $entry flop x y
    if {$group ne "" && [lindex $entry 3] ne $group} {
      incr crossings
    }
    set group [lindex $entry 3]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  incr first $length
  set tail [lindex $tails $chain]
  [$tail findITerm SI] connect $previous
  set previous [[$tail findITerm QN] getNet]

  # the port was tied low, possibly behind a port buffer: the last flop takes the tie's place
  set load [$block findBTerm "scan_out\[$chain\]"]
  set load_is_port 1
  set net [$load getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      break
    }
    set load [$driver findITerm A]
    set load_is_port 0
    set net [$load getNet]
  }
  $load disconnect
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  # a port that the tie drove directly got no port buffer; it gets one here, at the port, so
  # that the chain's last flop drives no port wire of its own
  if {$load_is_port} {
    set port $load
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
      error "scan_out\[$chain\]: the tie's net is still there"
    }
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
    set load [$buffer findITerm A]
    puts "scan: scan_out\[$chain\] gets the port buffer [$buffer getName]"
  }
  $load connect $previous
  puts "scan: chain $chain has [expr {$length + 2}] flops"
}
puts "scan: [dict size $groups] clock groups, $crossings links between them"
