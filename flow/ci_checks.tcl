source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set failures {}

# every constraint of every mode matches something
foreach sdc {constraints/bfc_shift.sdc constraints/bfc_func.sdc constraints/bfc_flow.sdc} {
  sta::redirect_string_begin
  source $sdc
  set messages [sta::redirect_string_end]
  puts "ci: $sdc read"
  foreach line [split $messages "\n"] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
      lappend failures "$sdc: $line"
    }
  }
}

# no unconstrained endpoint under the flow constraints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  lappend failures "unconstrained endpoints:\n$messages"
}
puts "ci: endpoints checked"

# macros placed, fixed, inside the core, apart from each other and from the keep-out
set core [$block getCoreArea]
set keepout [keepout_box $block]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name is oriented [$inst getOrient]"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign $keepout kx0 ky0 kx1 ky1
  if {$x1 > $kx0 && $y1 > $ky0} {
    lappend failures "$name overlaps the keep-out"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}
puts "ci: [llength $macros] macros checked"

# every supply pin on its net and the grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# cells are not legalized yet, so the grid is judged with its fixed instances (macros and taps)
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}
puts "ci: supply pins checked"

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "ci: all checks passed"
}
