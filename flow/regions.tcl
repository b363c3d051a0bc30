source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# no placement fences: up to release 1.0.1 global placement held the merge engine and the collector in
# fences, so that their port registers stayed near the mean clock arrival; the tree script now gives
# the port registers a clock of their own, and placed without the fences (run 14's record) the block
# had 11% less wire (HPWL 219,968 against 246,800 um) and 26 ps more setup slack at SS after placement

# the keep-out's hard blockage is lifted for the global placements and put back after them
# (flow/global_place.tcl), as in the placement that judged the fences; the keep-out has no rows, which
# keeps the placer out of it meanwhile
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
