source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the fence has placed the merge engine; taken away now, so that the tree and the repairs may put
# buffers beside their loads, and the keep-out's blockage back
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
odb::dbBlockage_create $block {*}[keepout_box $block]

# a pin's edge and centre, in dbu
proc pin_spot {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x <= [$core xMin] ? "west" : $x >= [$core xMax] ? "east" : "south"}]
  return [list $side $x $y]
}

# a cell at a depth in um from its pin's edge
proc place_beside {inst spot depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [expr {round($depth * [$block getDbUnitsPerMicron])}]
  lassign $spot side x y
  switch $side {
    west {set x [expr {[$core xMin] + $depth}]}
    east {set x [expr {[$core xMax] - $depth - [[$inst getMaster] getWidth]}]}
    south {set y [expr {[$core yMin] + $depth}]}
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# port registers and port buffers beside their pins, so that the registers form two compact groups
# at the die edges, whose clock the tree script gives leaf buffers of their own
set inputs [get_ports {in_valid in_sym in_data* rst_n}]
set outputs [get_ports out_*]
set names [lmap port [concat $inputs $outputs] {get_full_name $port}]
set placed 0
foreach register [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  set name [get_full_name $register]
  set spots {}
  foreach pin [concat [get_fanin -to [get_pins $name/D] -startpoints_only -flat] \
    [get_fanout -from [get_pins $name/QN] -endpoints_only -flat]] {
    if {[get_full_name $pin] ni $names} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $pin]]
    set spot [pin_spot $bterm]
    lappend spots $spot

    # the port's own buffer at the pin
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        place_beside [$iterm getInst] $spot 0.5
      }
    }
  }

  # a register that meets a side pin and the reset pin stands at the side pin
  set spots [lsort -index 0 -command {apply {{a b} {expr {($a eq "south") - ($b eq "south")}}}} $spots]
  if {[llength $spots]} {
    place_beside [sta::sta_to_db_inst $register] [lindex $spots 0] 2.0
    incr placed
  }
}
puts "global placement: $placed port registers beside their pins"

source [file dirname [info script]]/scan_stitch.tcl

# port and timing buffers of this step need their supply pins
global_connect

set ::placement_stage global
source [file dirname [info script]]/report_place.tcl
