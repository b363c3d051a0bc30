read_db $::env(ECO_RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(VIEWS_DIR)/bfc.lef
file delete $lef

proc um {value} {
  set value [expr {double($value) / $::dbu}]
  return [expr {$value == round($value) ? round($value) : $value}]
}

proc overlaps {box} {
  lassign $box x0 y0 x1 y1
  lassign $::keepout kx0 ky0 kx1 ky1
  return [expr {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1}]
}

# keep the part of a shape inside the keep-out, on metal and implant layers only
proc add_shape {layer box} {
  if {[$layer getType] eq "CUT" || ![overlaps $box]} {
    return
  }
  lassign $box x0 y0 x1 y1
  lassign $::keepout kx0 ky0 kx1 ky1
  dict lappend ::inside [$layer getName] \
    [list [expr {max($x0, $kx0)}] [expr {max($y0, $ky0)}] [expr {min($x1, $kx1)}] [expr {min($y1, $ky1)}]]
}

proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_shape [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
}

# keep-out: the one hard placement blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepouts] != 1} {
  error "abstract: [llength $keepouts] hard placement blockages, expected the keep-out alone"
}
set keepout [lindex $keepouts 0]

# block shapes in the keep-out
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    error "abstract: cell [$inst getName] lies in the keep-out"
  }
}
set inside [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via $via {*}[$box getViaXY]
      } else {
        add_shape [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_via $via {*}[$shape getViaXY]
      } else {
        add_shape [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# drop shapes that lie within another of the same layer (via pads on the straps)
dict for {layer boxes} $inside {
  set boxes [lsort -unique -dictionary $boxes]
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set within 0
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$other ne $box && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set within 1
        break
      }
    }
    if {!$within} {
      lappend kept $box
    }
  }
  dict set inside $layer $kept
}

# die less the keep-out
lassign $keepout kx0 ky0 kx1 ky1
set outside {}
if {$ky0 > [$die yMin]} {
  lappend outside [list [$die xMin] [$die yMin] [$die xMax] $ky0]
}
if {$ky1 < [$die yMax]} {
  lappend outside [list [$die xMin] $ky1 [$die xMax] [$die yMax]]
}
if {$kx0 > [$die xMin]} {
  lappend outside [list [$die xMin] $ky0 $kx0 $ky1]
}
if {$kx1 < [$die xMax]} {
  lappend outside [list $kx1 $ky0 [$die xMax] $ky1]
}

# write_abstract_lef gives the pins and the occupied layers, and its OBS (one die-sized
# rectangle a layer) is replaced
set draft $::env(VIEWS_DIR)/bfc.draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set lines [split [read $file] "\n"]
close $file
file delete $draft
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0 || [lrange $lines $end+1 end] ne {{END bfc} {END LIBRARY} {}}} {
  error "abstract: write_abstract_lef wrote no OBS section where expected"
}
set die_rect [format "RECT %s %s %s %s ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set layers {}
foreach line [lrange $lines $start+1 $end-1] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    lappend layers $layer
  } elseif {[join $line] ne $die_rect} {
    error "abstract: unexpected line in write_abstract_lef's OBS: $line"
  }
}
foreach layer [dict keys $inside] {
  if {$layer ni $layers} {
    lappend layers $layer
  }
}

set file [open $lef w]
puts $file [join [lrange $lines 0 $start] "\n"]
foreach layer $layers {
  puts $file "    LAYER $layer ;"
  set boxes $outside
  if {[dict exists $inside $layer]} {
    lappend boxes {*}[dict get $inside $layer]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    puts $file "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
}
puts -nonewline $file [join [lrange $lines $end end] "\n"]
close $file

puts "abstract: keep-out [um $kx0] [um $ky0] [um $kx1] [um $ky1] um, [llength $outside] rectangles around it on $layers"
dict for {layer boxes} $inside {
  puts "abstract: in the keep-out, [llength $boxes] rectangles on $layer"
}
