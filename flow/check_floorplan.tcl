source [file dirname [info script]]/setup.tcl

set failures 0
proc figure {name value target ok} {
  global failures
  if {$ok} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "check: %-34s %-26s %-24s %s" $name $value $target $verdict]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# flow settings
figure MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) M7 [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}]
figure "first Vt" [lindex $::env(ASAP7_USE_VT) 0] LVT [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"}]
figure "DFFHQx4 not used" [expr {[string match *DFFHQx4* $::env(DONT_USE_CELLS)] ? "listed" : "missing"}] listed \
  [string match *DFFHQx4* $::env(DONT_USE_CELLS)]

# starting utilization, from the floorplan database that enters placement
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set ::dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
set core [$block getCoreArea]
lassign [keepout_box $block] kx0 ky0 kx1 ky1
set free [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $kx0}]] * [um [expr {[$core yMax] - $ky0}]]}]
set utilization [expr {100 * $used / $free}]
figure "starting utilization" [format "%.2f %%" $utilization] "54 +- 1 %" [expr {abs($utilization - 54) <= 1}]
odb::dbDatabase_destroy $floorplan

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check: die %.3f x %.3f um, core %.3f x %.3f um, database %s" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $::env(CHECK_ODB)]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
figure "die aspect" [format %.4f $aspect] "1.5 +- 0.5 %" [expr {abs($aspect - 1.5) <= 0.0075}]

# keep-out
set keepout [keepout_box $block]
lassign $keepout kx0 ky0 kx1 ky1
set width_share [expr {double($kx1 - $kx0) / [$die dx]}]
set height_share [expr {double($ky1 - $ky0) / [$die dy]}]
figure "keep-out width share" [format %.4f $width_share] "0.25 to 0.255" [expr {$width_share >= 0.25 && $width_share < 0.255}]
figure "keep-out height share" [format %.4f $height_share] "0.30 to 0.305" [expr {$height_share >= 0.30 && $height_share < 0.305}]
figure "keep-out corner" "[um $kx1] [um $ky1]" "die northeast" [expr {$kx1 == [$die xMax] && $ky1 == [$die yMax]}]
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set hard 1
  }
}
figure "keep-out placement blockage" [expr {$hard ? "hard" : "missing"}] hard $hard
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
figure "keep-out routing blockage" [expr {$missing eq "" ? "M1-M7" : "missing $missing"}] M1-M7 [expr {$missing eq ""}]
set inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
    incr inside
  }
}
figure "rows in keep-out" $inside 0 [expr {$inside == 0}]
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
    incr inside
  }
}
figure "cells in keep-out" $inside 0 [expr {$inside == 0}]
set inside 0
set high 0
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  # each point of the routed path, on its layer (a dbWire has no shape list in Tcl: decoded here;
  # opcodes 4 and 5 are the path's points, 12 its end)
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode != 4 && $opcode != 5} {
      continue
    }
    set layer [$decoder getLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr high
    }
    lassign [$decoder getPoint] x y
    if {[overlap [list $x $y $x $y] $keepout]} {
      incr inside
    }
  }
}
figure "signal wires in keep-out" $inside 0 [expr {$inside == 0}]
figure "signal wires above M7" $high 0 [expr {$high == 0}]

# pins by edge, beams below the keep-out
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match out_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $ky0}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || !$ok} {
    lappend misplaced $name
  }
}
figure "pins off their edge" [llength $misplaced] 0 [expr {[llength $misplaced] == 0}]
foreach name [lrange $misplaced 0 9] {
  puts "check:   $name"
}

# macros: orientation, pin side, flush with the core edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend sides east
    } else {
      lappend sides inner
    }
  }
  set sides [lsort -unique $sides]
  set facing ok
  foreach side $sides {
    if {$side eq "west" && [$box xMin] - [$core xMin] < 4 * $row_height} {
      set facing "west, at the core edge"
    } elseif {$side eq "east" && ([$core xMax] - [$box xMax] < 4 * $row_height || \
      ([$box yMax] > $ky0 && $kx0 - [$box xMax] < 4 * $row_height))} {
      set facing "east, at the edge or keep-out"
    } elseif {$side eq "inner"} {
      set facing "pins away from the edges"
    }
  }
  # a gap of one to four rows between a macro and the core edge is a sliver if it holds a row,
  # since such short rows get no taps; a gap inside the macro's row halo holds none
  set sliver 0
  foreach {gap x0 y0 x1 y1} [list \
    [expr {[$box xMin] - [$core xMin]}] [$core xMin] [$box yMin] [$box xMin] [$box yMax] \
    [expr {[$box yMin] - [$core yMin]}] [$box xMin] [$core yMin] [$box xMax] [$box yMin] \
    [expr {[$core xMax] - [$box xMax]}] [$box xMax] [$box yMin] [$core xMax] [$box yMax] \
    [expr {[$core yMax] - [$box yMax]}] [$box xMin] [$box yMax] [$box xMax] [$core yMax]] {
    if {$gap < $row_height || $gap >= 4 * $row_height} {
      continue
    }
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
        set sliver 1
      }
    }
  }
  figure "$name" "[$inst getOrient] pins $sides" "R0 or MY, pins inward" \
    [expr {[$inst getOrient] in {R0 MY} && $facing eq "ok" && !$sliver && [$inst isFixed]}]
}

# power wiring: M1 rails, M8 and M9 straps, via stacks between them, supply pins on M9
set stray {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set short [expr {min([$box getDX], [$box getDY]) < 2 * $row_height}]
      set narrow [expr {max([$box getDX], [$box getDY]) <= ($::m9_width + 0.1) * $::dbu}]
      if {$layer ni {M1 M8 M9} && !([$box getWireShapeType] eq "DRCFILL" && $short && $narrow)} {
        lappend stray "$net_name $layer"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend stray "$net_name pin [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
figure "power shapes off M1, M8, M9" [llength $stray] 0 [expr {[llength $stray] == 0}]
foreach entry [lrange [lsort -unique $stray] 0 9] {
  puts "check:   $entry"
}

# every point of an M1 rail at most 5 um of rail from a via stack of its net (the specification's Layers
# and power grid); the stacks are the flow's rail_via12 cuts on the rails
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getName] eq "rail_via12"} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend stacks $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rails [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
      }
    }
  }
  set worst 0.0
  set where "no rails"
  foreach rail $rails {
    lassign $rail x0 y x1
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    if {![llength $xs]} {
      set far [expr {$x1 - $x0}]
      set at $x0
    } else {
      set xs [lsort -integer $xs]
      set far [expr {[lindex $xs 0] - $x0}]
      set at $x0
      if {$x1 - [lindex $xs end] > $far} {
        set far [expr {$x1 - [lindex $xs end]}]
        set at $x1
      }
      foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        if {($b - $a) / 2 > $far} {
          set far [expr {($b - $a) / 2}]
          set at [expr {($a + $b) / 2}]
        }
      }
    }
    if {[um $far] > $worst || $where eq "no rails"} {
      set worst [um $far]
      set where [format "x %.2f y %.2f" [um $at] [um $y]]
    }
  }
  figure "$net_name rail to its nearest stack" [format "%.2f um (%s)" $worst $where] "at most 5 um" \
    [expr {[llength $rails] > 0 && [dict size $stacks] > 0 && $worst <= 5.0}]
}

# threshold voltage: SLVT at most a quarter of the logic cells (taps, fillers and macros not counted)
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$logic == 0} {
  figure "SLVT share of logic cells" "no logic cells" "at most 25 %" 0
} else {
  set slvt_share [expr {100.0 * $slvt / $logic}]
  figure "SLVT share of logic cells" [format "%.2f %% (%d of %d)" $slvt_share $slvt $logic] "at most 25 %" \
    [expr {$slvt_share <= 25.0}]
}

# scan: every flop a scan flop, eight chains within one flop of each other
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master] || [string match DHL* $master]} {
    incr flops
    if {$master ne "SDFHx1_ASAP7_75t_L"} {
      incr plain
    }
  }
}
figure "flops not SDFHx1" $plain 0 [expr {$plain == 0}]
# the next link of a chain from a net: a scan input, or a port, reached directly or through
# buffers and inverters of the routed netlist (hold repair, port buffers), searched breadth first
proc next_link {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [dict size $seen] < 64} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$length <= $flops} {
    lassign [next_link $net] kind object
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set end $object
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    set length "broken"
  }
  lappend lengths $length
}
set whole [expr {"broken" ni $lengths}]
set spread [expr {$whole ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
set total [expr {$whole ? [tcl::mathop::+ {*}$lengths] : 0}]
figure "scan chains" $lengths "8, within one flop" [expr {$whole && $spread <= 1 && $total == $flops}]

if {$failures} {
  puts "check: $failures failed"
} else {
  puts "check: floorplan and scan targets met"
}
