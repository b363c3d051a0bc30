set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pdngen cannot stack from an 18 nm M1 rail to M9, so the stacks are drawn here
# the first via runs along the rail so that its M1 pad stays inside the rail
set rail_via [odb::dbVia_create $block rail_via12]
odb::dbBox_create $rail_via [$tech findLayer M1] -11 -9 11 9
odb::dbBox_create $rail_via [$tech findLayer V1] -9 -9 9 9
odb::dbBox_create $rail_via [$tech findLayer M2] -14 -9 14 9
set upper_vias {}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
  lappend upper_vias [$tech findVia $name]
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

set dbu [$block getDbUnitsPerMicron]
set stack_offsets [list [expr {round(-0.25 * $dbu)}] [expr {round(0.25 * $dbu)}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach strap [supply_shapes $net M9] {
    set center [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach rail [supply_shapes $net M1] {
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      foreach offset $stack_offsets {
        set x [expr {$center + $offset}]
        if {$x - 100 < [$rail xMin] || $x + 100 > [$rail xMax] || $y < [$strap yMin] || $y > [$strap yMax]} {
          continue
        }
        odb::dbSBox_create $swire $rail_via $x $y STRIPE
        foreach via $upper_vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr stacks
      }
    }
  }
  puts "power grid: $stacks via stacks from the $net_name rails to M9"
}
