source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]

# cells and macros entering the floorplan
# every flop is counted as the scan flop that replaces it after the floorplan
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set master $scan_master
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {($cell_area + $macro_area) / $::target_utilization}]

# die height whose core less the keep-out holds the netlist at the target
proc free_core_area {height margin} {
  set width [expr {$::die_aspect * $height}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set keepout [expr {($::keepout_width_share * $width - $margin) * ($::keepout_height_share * $height - $margin)}]
  return [expr {$core - $keepout}]
}
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
  set height [expr {($low + $high) / 2}]
  if {[free_core_area $height $margin] < $needed} {
    set low $height
  } else {
    set high $height
  }
}

set core_height [expr {round(($high - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($::die_aspect * $high - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set free [free_core_area $die_height $margin]
puts [format "outline: cells %.1f um2, macros %.1f um2, target utilization %.2f" $cell_area $macro_area $::target_utilization]
puts [format "outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: core less keep-out %.1f um2, utilization %.2f%%" \
  $free [expr {100 * ($cell_area + $macro_area) / $free}]]
