set block [ord::get_db_block]

# the tree builder would give the srams a macro tree of their own, clocked well apart from
# the registers, so their clock pins leave the net here and go back on their gates after the tree
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "clock tree: [expr {[llength $::sram_clock_pins] / 2}] sram clock pins held off the tree"

# tree wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5
