set block [ord::get_db_block]

# samples west, beams east below the keep-out, clock, reset and scan south
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match out_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# the sample path keeps the south band below the merge engine's fence: samples at its west end,
# the reset beside them on the south edge, beams at its east end
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {double([[lindex [[$block findRegion merge] getBoundaries] 0] yMin]) / $dbu}]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set reset [lsearch -exact $south rst_n]
set south [lreplace $south $reset $reset]
set clock [lsearch -exact $south clk]
set south [lreplace $south $clock $clock]
set_io_pin_constraint -pin_names $west -region left:[expr {$y0 + 2.0}]-[expr {$band - 1.0}]
set_io_pin_constraint -pin_names rst_n -region bottom:[expr {$x0 + 2.0}]-[expr {$x0 + 6.0}]
# the clock at the west end of the south edge, where the pin placer put it in run 11: moved to the
# middle of the edge (run 13's second trial) it took 30 to 35 ps off the insertion delay at SS but
# gave 2,047 hold buffers against 384 and 82.0 ps of clock-pin slew against 73.5 (the specification's Pins)
set_io_pin_constraint -pin_names clk -region bottom:[expr {$x0 + 0.5}]-[expr {$x0 + 1.5}]
set_io_pin_constraint -pin_names $east -region right:[expr {$y0 + 2.0}]-[expr {$band + 10.0}]
set_io_pin_constraint -pin_names $south -region bottom:*
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
