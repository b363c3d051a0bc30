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
