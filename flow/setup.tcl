set ::target_utilization 0.54
set ::die_aspect 1.5
set ::keepout_width_share 0.25
set ::keepout_height_share 0.30

# keep-out corner in dbu, widened to the site and row grid
proc keepout_box {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set x0 [expr {[$die xMax] - round($::keepout_width_share * [$die dx])}]
  set y0 [expr {[$die yMax] - round($::keepout_height_share * [$die dy])}]
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site * $site}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $height * $height}]
  return [list $x0 $y0 [$die xMax] [$die yMax]]
}

# M9 straps: VDD centres at core left + offset + k * pitch, VSS centres half a pitch further
set ::m9_width 1.2
set ::m9_pitch 10.0
set ::m9_offset 2.0
# and a narrow VSS strap at each core edge (flow/pdn.tcl), 1.08 um from its VDD neighbour, where the
# deck wants 1.0 um beside a strap of 1.2 um; the rail stacks stand at the centre of a narrow strap
set ::m9_edge_width 0.32
set ::m9_edge_space 1.08

# the M9 straps as {net centre width} in um: the pattern across the core and a narrow VSS strap at each
# core edge, the west one flush with the edge and the east one m9_edge_space from the last VDD strap
proc m9_straps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set half [expr {$::m9_width / 2}]
  set straps {}
  set last_vdd ""
  foreach {net shift} [list VDD 0.0 VSS [expr {$::m9_pitch / 2}]] {
    for {set centre [expr {$x0 + $::m9_offset + $shift}]} {$centre + $half <= $x1} {set centre [expr {$centre + $::m9_pitch}]} {
      lappend straps [list $net $centre $::m9_width]
      if {$net eq "VDD"} {
        set last_vdd $centre
      }
    }
  }
  lappend straps [list VSS [expr {$x0 + $::m9_edge_width / 2}] $::m9_edge_width]
  lappend straps [list VSS [expr {$last_vdd + $half + $::m9_edge_space + $::m9_edge_width / 2}] $::m9_edge_width]
  return $straps
}

# true when the span x0..x1, less an inset on each side, holds a whole M9 strap of each supply net
proc holds_straps {block x0 x1 inset} {
  set dbu [$block getDbUnitsPerMicron]
  set low [expr {double($x0) / $dbu + $inset + $::m9_width / 2}]
  set high [expr {double($x1) / $dbu - $inset - $::m9_width / 2}]
  set origin [expr {double([[$block getCoreArea] xMin]) / $dbu + $::m9_offset}]
  foreach shift [list 0.0 [expr {$::m9_pitch / 2}]] {
    set first [expr {$origin + $shift + ceil(($low - $origin - $shift) / $::m9_pitch) * $::m9_pitch}]
    if {$first > $high} {
      return 0
    }
  }
  return 1
}
