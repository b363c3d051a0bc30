source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# unit of each named cell, by its scope
set owner {}
foreach inst [$block getInsts] {
  if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    dict set owner [$inst getName] $unit
  }
}

# synthesis is flat, so logic cells have no unit in their names: a cell joins a unit when every
# register its output reaches through logic belongs to that unit
set drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set drivers [[$iterm getNet] getName] $inst
    }
  }
}
set named $owner
foreach name [dict keys $named] {
  set unit [dict get $owner $name]
  set stack [list [$block findInst $name]]
  while {[llength $stack]} {
    set stack [lassign $stack inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $drivers [$net getName]]} {
        continue
      }
      set cell [dict get $drivers [$net getName]]
      set cell_name [$cell getName]
      if {[dict exists $named $cell_name]} {
        continue
      }
      if {![dict exists $owner $cell_name]} {
        dict set owner $cell_name $unit
        lappend stack $cell
      } elseif {[dict get $owner $cell_name] ni [list $unit shared]} {
        dict set owner $cell_name shared
        lappend stack $cell
      }
    }
  }
}

# areas as the global placer sees them, with a site of padding on each side
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set members {}
set area {}
dict for {name unit} $owner {
  if {$unit eq "shared"} {
    continue
  }
  set master [[$block findInst $name] getMaster]
  dict lappend members $unit $name
  dict incr area $unit [expr {([$master getWidth] + 2 * $site) * [$master getHeight]}]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fence {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "regions: %s, %d cells, boxes %s" $name [llength $cells] \
    [lmap box $boxes {lmap value $box {format %.2f [expr {double($value) / $dbu}]}}]]
}

set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

# merge engine in the band below the stores and the bank columns, from the west edge eastward as
# far as it needs at 55%, so that the sample path keeps the south band; the global placer takes a
# fence as one rectangle, and the band ends below the macros
set store [[$block findInst u_cinv.u_macro] getBBox]
set bank [[$block findInst u_weights.u_weff1_a.u_macro] getBBox]
set merge_y1 [expr {min([$store yMin], [$bank yMin]) - [um 1.0]}]
set merge_y0 [expr {$y0 + round(0.25 * ($y1 - $y0))}]
set merge_x1 [expr {round($x0 + [dict get $area u_merge] / 0.55 / ($merge_y1 - $merge_y0))}]
fence merge [list [list $x0 $merge_y0 $merge_x1 $merge_y1]] [dict get $members u_merge]

# collector at the west end of the south band, beside the input register's column at the pins
set collector_x0 [expr {$x0 + [um 4.0]}]
set collector_y1 [expr {$merge_y0 - [um 1.0]}]
set collector_x1 [expr {round($collector_x0 + [dict get $area u_collector] / 0.55 / ($collector_y1 - $y0))}]
fence collector [list [list $collector_x0 $y0 $collector_x1 $collector_y1]] [dict get $members u_collector]

# the global placer also counts a hard blockage into every fence (1,667 um2 of fixed cells in the
# merge fence, which holds none), so the keep-out's blockage is lifted for the global placements
# and put back after them; the keep-out has no rows, which keeps the placer out of it meanwhile
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
