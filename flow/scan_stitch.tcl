set block [ord::get_db_block]
set chains 8

# scan flops by location: eight vertical bands west to east, each walked up its west half and down its east half
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set order [concat $up $down]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the port was tied low, possibly behind a port buffer: the last flop takes the tie's place
  set load [$block findBTerm "scan_out\[$chain\]"]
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
    set net [$load getNet]
  }
  $load disconnect
  $load connect $previous
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "scan: chain $chain has $length flops"
}
