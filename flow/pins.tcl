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
# the topmost east pin stays 1 um below the keep-out, whose routing obstruction its M3
# shape met at 13 nm (router spacing marker on out_err in run 06)
set_io_pin_constraint -pin_names $east -region right:0-[expr {double($keepout_y0) / $dbu - 1.0}]
set_io_pin_constraint -pin_names $south -region bottom:*
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
