source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [keepout_box $block] keepout_x0 keepout_y0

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
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:0-[expr {double($keepout_y0) / $dbu}]
set_io_pin_constraint -pin_names $south -region bottom:*
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
