# The stage's own legalization after timing repair has the placer's default reach of 100
# rows, and hold buffers for pins at the top of the narrow store channels found no site
# within it (DPL-0036 with 17 cells). Every detailed_placement of the stage may move a cell
# 250 rows, as after the clock tree.
if {[info procs ::detailed_placement_default_reach] eq ""} {
  rename ::detailed_placement ::detailed_placement_default_reach
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {1000 250}
    }
    puts "detailed_placement $args"
    ::detailed_placement_default_reach {*}$args
  }
}
