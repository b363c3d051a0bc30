set block [ord::get_db_block]
set chains 8

# scan flops by the clock gate (or port) that drives their clock pin, since a link between two
# gated branches sees their skew and needs hold buffers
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

# eight vertical bands west to east, one chain each, walked up the west half and down the east
# half in 20 um steps, so that both ends lie at the south pins; within a step the walk keeps to
# the current clock group while it has flops there, and always goes to the nearest flop left
set step [expr {20 * [$block getDbUnitsPerMicron]}]
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set first 0
set groups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set tiles {}
  foreach flop [lrange $band 0 [expr {$half - 1}]] {
    dict lappend tiles [expr {[lindex $flop 2] / $step}] $flop
  }
  set rows [lsort -integer [dict keys $tiles]]
  set walk [lmap row $rows {dict get $tiles $row}]
  set tiles {}
  foreach flop [lrange $band $half end] {
    dict lappend tiles [expr {[lindex $flop 2] / $step}] $flop
  }
  set rows [lsort -integer -decreasing [dict keys $tiles]]
  lappend walk {*}[lmap row $rows {dict get $tiles $row}]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  lassign [lindex $band 0] flop x y group
  foreach tile $walk {
    while {[llength $tile]} {
      set same [lsearch -all -index 3 -exact $tile $group]
      if {[llength $same]} {
        set index [lindex $same [nearest [lmap index $same {lindex $tile $index}] $x $y]]
      } else {
        set index [nearest $tile $x $y]
      }
      lassign [lindex $tile $index] flop x y group
      set tile [lreplace $tile $index $index]
      dict set groups $group 1
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }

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
  puts "scan: chain $chain has $length flops"
}
puts "scan: [dict size $groups] clock groups"
