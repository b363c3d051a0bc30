read_db $::env(ECO_RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set out [open $::env(CHECK_DIR)/block.layout w]
set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# keep-out: the hard placement blockage, and the routing blockages over all of it
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $keepouts] != 1} {
  error "check-views: [llength $keepouts] hard placement blockages, expected the keep-out alone"
}
set keepout [lindex $keepouts 0]
lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] kx0 ky0 kx1 ky1
puts $out "keepout $kx0 $ky0 $kx1 $ky1"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    puts $out "blocked [[$box getTechLayer] getName]"
  }
}

# every metal and implant layer in use, and each block shape that reaches into the keep-out
set used [dict create]

proc note {layer net kind x0 y0 x1 y1} {
  global out used kx0 ky0 kx1 ky1
  if {[$layer getType] eq "CUT"} {
    return
  }
  dict set used [$layer getName] 1
  if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
    puts $out "inside [$layer getName] $net $kind $x0 $y0 $x1 $y1"
  }
}

proc note_via {via net x y} {
  foreach box [$via getBoxes] {
    note [$box getTechLayer] $net via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# block terminals
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      note [$box getTechLayer] [$bterm getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# cells
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
  set box [$inst getBBox]
  if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
    puts $out "cell [$inst getName]"
  }
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layers [$box getTechLayer]
    if {[$box isVia]} {
      set layers {}
      foreach via_box [[$box getTechVia] getBoxes] {
        lappend layers [$via_box getTechLayer]
      }
    }
    foreach layer $layers {
      if {[$layer getType] ne "CUT"} {
        dict set used [$layer getName] 1
      }
    }
  }
}

# special and signal wiring
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        note [$box getTechLayer] $name wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      } elseif {[$box getTechVia] ne "NULL"} {
        note_via [$box getTechVia] $name {*}[$box getViaXY]
      } else {
        note_via [$box getBlockVia] $name {*}[$box getViaXY]
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        note [$shape getTechLayer] $name wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      } elseif {[$shape getTechVia] ne "NULL"} {
        note_via [$shape getTechVia] $name {*}[$shape getViaXY]
      } else {
        note_via [$shape getVia] $name {*}[$shape getViaXY]
      }
    }
  }
}
puts $out "layers [lsort -dictionary [dict keys $used]]"
close $out
