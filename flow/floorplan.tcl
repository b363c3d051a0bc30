source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# keep-out: no rows, no cells, no signal routing
lassign [keepout_box $block] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {($keepout_x0 - [$box xMin]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
  }
}
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" \
  [expr {double($keepout_x0) / $dbu}] [expr {double($keepout_y0) / $dbu}] \
  [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}]]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# centre of a macro's first M4 signal pin above its origin (R0 and MY keep it)
proc pin_centre_y {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}

# site grid in x; in y, the macro's M4 pin centres on M4 tracks, since the
# router reaches a pin off its track only by a jog (DRT-0419 on every pin)
proc put_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $track 1] - [lindex $track 0]}]
  set x [expr {$x0 + ($x - $x0) / $site_width * $site_width}]
  set y0 [expr {[lindex $track 0] - [pin_centre_y [$inst getMaster]] % $pitch}]
  set y [expr {$y0 + int(floor(double($y - $y0) / $pitch)) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient -exact
}

# the rails in a channel and each macro's M4 supply stripes need an M9 strap of each net above them,
# so channels are widened and macros moved until they hold one
set halo $::env(MACRO_ROWS_HALO_X)

# true when no M9 strap covers the macro's M4 supply stripes in part: pdngen drops the via stack
# of a strap that overhangs the stripes' end once its arrays are held to six columns (PDN-0195,
# 55 stacks on the one VDD strap over the coupling store); the first macro stays flush with the
# core edge, since moved off it, it left its pin channel too narrow for a strap of each net, so
# without rows (run 07: its clock buffer stood 42 um from its clock pin), and its one short
# overlap loses its stacks after the grid is built (rail_stacks.tcl)
proc whole_straps {block inst x} {
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set inset Inf
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set inset [expr {min($inset, [$box xMin], [$master getWidth] - [$box xMax])}]
      }
    }
  }
  set x0 [expr {double($x + $inset) / $dbu}]
  set x1 [expr {double($x + [$master getWidth] - $inset) / $dbu}]
  set origin [expr {double([[$block getCoreArea] xMin]) / $dbu + $::m9_offset}]
  set half [expr {$::m9_width / 2}]
  foreach shift [list 0.0 [expr {$::m9_pitch / 2}]] {
    for {set k [expr {int(floor(($x0 - $origin - $shift) / $::m9_pitch)) - 1}]} {$k <= int(ceil(($x1 - $origin - $shift) / $::m9_pitch)) + 1} {incr k} {
      set centre [expr {$origin + $shift + $k * $::m9_pitch}]
      set low [expr {$centre - $half}]
      set high [expr {$centre + $half}]
      if {$high > $x0 && $low < $x1 && ($low < $x0 || $high > $x1)} {
        return 0
      }
    }
  }
  return 1
}

# configuration stores in the northwest corner, pins east toward the merge engine
set pin_channel [expr {round(6.0 * $dbu)}]
set x [$core xMin]
set west ""
foreach pattern {*u_raw0* *u_raw1* *u_cinv*} {
  set inst [find_macro $pattern]
  set width [[$inst getMaster] getWidth]
  # on the site grid first, where put_macro will put it, so that the tests below see its real place
  set x [expr {[$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  while {$west ne "" && !([holds_straps $block $west $x $halo] && [holds_straps $block $x [expr {$x + $width}] 0.05] && \
    [whole_straps $block $inst $x])} {
    incr x $site_width
  }
  put_macro $inst $x [expr {[$core yMax] - [[$inst getMaster] getHeight]}] MY
  set west [[$inst getBBox] xMax]
  set x [expr {$west + $pin_channel}]
}

# weight banks between the merge engine and the keep-out, column _a for beam 0 and _b for beam 1
# pins face west, toward the merge engine and into the channel between the columns
set bank_channel [expr {round(10.0 * $dbu)}]
set bank_gap [expr {round(0.5 * $dbu)}]
set x $keepout_x0
foreach column {b a} {
  set y [$core yMax]
  foreach bank {0 1} {
    set inst [find_macro "*u_weff${bank}_${column}*"]
    set master [$inst getMaster]
    put_macro $inst [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight]}] R0
    # a gap below each bank: stacked flush, the upper bank's lowest M4 pin (rd_out[0]) stood
    # within spacing of the lower bank's obstruction (router markers in run 06)
    set y [expr {[[$inst getBBox] yMin] - $bank_gap}]
  }
  set east [[$inst getBBox] xMin]
  set x [expr {$east - $bank_channel}]
  while {![holds_straps $block $x $east $halo]} {
    incr x -$site_width
  }
}

# pin escape: no rows, so no cells, within 4 um of a macro's pin edge, so that the router can
# leave each pin on M4 and turn up to M5; with cells up to the halo, detailed routing found no
# path from the pins of the eastern bank column (DRT-0255)
set pin_escape [expr {round(4.0 * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pins_x [$pin xMin] [$pin xMax]
  }
  set pins_x [lsort -integer $pins_x]
  if {[lindex $pins_x end] <= [$box xMin] + $pin_escape} {
    set x0 [expr {[$box xMin] - $pin_escape}]
    set x1 [expr {[$box xMax] + $halo_x}]
  } elseif {[lindex $pins_x 0] >= [$box xMax] - $pin_escape} {
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $pin_escape}]
  } else {
    error "[$inst getName]: signal pins on no single vertical edge"
  }
  lappend blocked [list $x0 [expr {[$box yMin] - $halo_y}] $x1 [expr {[$box yMax] + $halo_y}]]
  puts [format "floorplan: rows end at %-28s %9.3f %9.3f um (pin escape %s)" [$inst getName] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {[$box xMin] - $x0 == $pin_escape ? "west" : "east"}]]
}

# true when the span x0..x1 holds the centre of an M9 strap of each supply net at least 0.35 um
# inside its ends, room for the two rail via stacks at the centre +- 0.25 um
proc holds_stacks {block x0 x1} {
  set dbu [$block getDbUnitsPerMicron]
  set low [expr {double($x0) / $dbu + 0.35}]
  set high [expr {double($x1) / $dbu - 0.35}]
  set origin [expr {double([[$block getCoreArea] xMin]) / $dbu + $::m9_offset}]
  foreach shift [list 0.0 [expr {$::m9_pitch / 2}]] {
    set first [expr {$origin + $shift + ceil(($low - $origin - $shift) / $::m9_pitch) * $::m9_pitch}]
    if {$first > $high} {
      return 0
    }
  }
  return 1
}

# each row is cut around the macros, their halos and pin escapes here rather than by the tap
# stage (which then finds nothing left to cut); a piece between them that cannot hold an M9
# strap of each net would have rails without via stacks, so it gets no row at all
set dropped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend cuts [list $x0 $x1]
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set width [$site getWidth]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set pieces {}
  set start $row_x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $row_x1} {
    lappend pieces [list $start $row_x1]
  }
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {$row_x0 + (($x0 - $row_x0 + $width - 1) / $width) * $width}]
    set sites [expr {($x1 - $x0) / $width}]
    if {$sites <= 0} {
      continue
    }
    if {![holds_stacks $block $x0 [expr {$x0 + $sites * $width}]]} {
      dict incr dropped [format "%.3f-%.3f" [expr {double($x0) / $dbu}] [expr {double($x0 + $sites * $width) / $dbu}]]
      continue
    }
    odb::dbRow_create $block ${name}_$index $site $x0 $row_y $orient HORIZONTAL $sites $width
    incr index
  }
}
dict for {span rows} $dropped {
  puts "floorplan: $rows row pieces in x $span um hold no strap of each net and are left out"
}

# a rail stack stands 0.25 um either side of a wide strap's centre and at a narrow strap's centre,
# where the rail reaches 0.1 um past it (flow/rail_stacks.tcl); each row ends within 5 um of rail of a
# stack of each net, so that no cell lies further from one (the specification's Layers and power grid)
set straps [m9_straps $block]
set reach 5.0
set trimmed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {double([$box xMin]) / $dbu}]
  set row_x1 [expr {double([$box xMax]) / $dbu}]
  set low -Inf
  set high Inf
  foreach net {VDD VSS} {
    set stacks {}
    foreach strap $straps {
      lassign $strap strap_net centre width
      if {$strap_net ne $net} {
        continue
      }
      foreach offset [expr {$width >= 0.6 ? {-0.25 0.25} : {0.0}}] {
        set x [expr {$centre + $offset}]
        if {$x - 0.1 >= $row_x0 - 1e-6 && $x + 0.1 <= $row_x1 + 1e-6} {
          lappend stacks $x
        }
      }
    }
    if {![llength $stacks]} {
      error "floorplan: row [$row getName] at x $row_x0 - $row_x1 um has no $net stack"
    }
    set stacks [lsort -real $stacks]
    set low [expr {max($low, [lindex $stacks 0] - $reach)}]
    set high [expr {min($high, [lindex $stacks end] + $reach)}]
  }
  if {$low <= $row_x0 && $high >= $row_x1} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set x0 [$box xMin]
  if {$low > $row_x0} {
    set x0 [expr {[$box xMin] + int(ceil(($low - $row_x0) * $dbu / $width)) * $width}]
  }
  set x1 [$box xMax]
  if {$high < $row_x1} {
    set x1 [expr {[$box xMax] - int(ceil(($row_x1 - $high) * $dbu / $width)) * $width}]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $width}] $width
  dict incr trimmed [format "%.3f-%.3f to %.3f-%.3f" $row_x0 $row_x1 [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
dict for {span rows} $trimmed {
  puts "floorplan: $rows rows in x $span um, within 5 um of a stack of each net"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %-16s %s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
