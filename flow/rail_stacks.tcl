set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pdngen cannot stack from an 18 nm M1 rail to M9, so the stacks are drawn here
# the first via runs along the rail so that its M1 pad stays inside the rail; its M2 pad
# encloses the cut by 10 nm at both ends (the deck wants more than 5 nm at one end, V1.M2.EN.2,
# and the technology's M2 minimum area of 666 nm2 wants 38 nm of length)
set rail_via [odb::dbVia_create $block rail_via12]
odb::dbBox_create $rail_via [$tech findLayer M1] -11 -9 11 9
odb::dbBox_create $rail_via [$tech findLayer V1] -9 -9 9 9
odb::dbBox_create $rail_via [$tech findLayer M2] -19 -9 19 9

# the top via lands on an M8 pad of 100 x 76 nm (7,600 nm2), since the deck's M8 minimum area is
# 7,520 nm2 and the technology's VIA78 and VIA89 give 54 x 40 nm (M8.A.1)
set top_via [odb::dbVia_create $block rail_via89]
odb::dbBox_create $top_via [$tech findLayer M8] -50 -38 50 38
odb::dbBox_create $top_via [$tech findLayer V8] -20 -20 20 20
odb::dbBox_create $top_via [$tech findLayer M9] -20 -20 20 20

set lower_vias {}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {
  lappend lower_vias [$tech findVia $name]
}

proc supply_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] ne "DRCFILL"} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}

# the M8 straps of both nets, with their net
set ::m8_straps {}
foreach net_name {VDD VSS} {
  foreach strap [supply_shapes [$block findNet $net_name] M8] {
    lappend ::m8_straps [list $net_name [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
  }
}

# a stack under an M8 strap of its own net ends in the strap, whose via arrays to M9 carry it
# (an own V8 there stands closer than 57 nm to theirs, V8.S.1-2); a stack whose pad would come
# within 80 nm of a strap of the other net is an error, since the deck wants 80 nm beside a
# 100 nm edge (M8.S.5)
proc strap_at {x y} {
  set pad_x 50
  set pad_y 38
  set gap 80
  foreach strap $::m8_straps {
    lassign $strap net x0 y0 x1 y1
    if {$x + $pad_x + $gap <= $x0 || $x - $pad_x - $gap >= $x1 || $y + $pad_y + $gap <= $y0 || $y - $pad_y - $gap >= $y1} {
      continue
    }
    return $strap
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set stack_offsets [list [expr {round(-0.25 * $dbu)}] [expr {round(0.25 * $dbu)}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  set ending 0
  foreach strap [supply_shapes $net M9] {
    set center [expr {([$strap xMin] + [$strap xMax]) / 2}]
    # the two stacks stand 0.25 um either side of a strap's centre, and one at the centre of an edge strap
    set offsets [expr {[$strap getDX] >= round(0.6 * $dbu) ? $stack_offsets : {0}}]
    foreach rail [supply_shapes $net M1] {
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      foreach offset $offsets {
        set x [expr {$center + $offset}]
        if {$x - 100 < [$rail xMin] || $x + 100 > [$rail xMax] || $y < [$strap yMin] || $y > [$strap yMax]} {
          continue
        }
        set m8 [strap_at $x $y]
        if {$m8 ne ""} {
          lassign $m8 m8_net x0 y0 x1 y1
          if {$m8_net ne $net_name || $y - 20 < $y0 || $y + 20 > $y1} {
            error "power grid: a $net_name stack at ($x, $y) would stand too close to the $m8_net M8 strap $x0 $y0 $x1 $y1"
          }
        }
        odb::dbSBox_create $swire $rail_via $x $y STRIPE
        foreach via $lower_vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        if {$m8 eq ""} {
          odb::dbSBox_create $swire $top_via $x $y STRIPE
        } else {
          incr ending
        }
        incr stacks
      }
    }
  }
  puts "power grid: $stacks via stacks from the $net_name rails to M9, $ending of them ending in an M8 strap"
}

# a macro-grid stack where an M9 strap overlaps the macro's M4 supply stripes for less than 481 nm
# has an M4 pad 96 nm tall and as short as the overlap, which the deck's M4.W.3 forbids (a width
# of an even multiple of 48 nm, under 481 nm); such stacks go, and the straps that cross the
# macro in full carry its supply
set dropped 0
set patches 0
foreach net_name {VDD VSS} {
  set short {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
        continue
      }
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M4" && [$shape getDX] < 481} {
          lappend short [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # the stack's vias, and the minimum-area patches (DRCFILL) that pdngen adds on its middle layers
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set patch [expr {![$box isVia] && [$box getWireShapeType] eq "DRCFILL"}]
      if {![$box isVia] && !$patch} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach area $short {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && (!$patch || ([$box xMin] >= $x0 - 100 && \
          [$box xMax] <= $x1 + 100 && [$box yMin] >= $y0 - 100 && [$box yMax] <= $y1 + 100))} {
          odb::dbSBox_destroy $box
          incr [expr {$patch ? "patches" : "dropped"}]
          break
        }
      }
    }
  }
}
puts "power grid: $dropped vias and $patches patches of macro stacks over short strap overlaps removed"
