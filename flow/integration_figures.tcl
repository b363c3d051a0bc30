source [file dirname [info script]]/setup.tcl

set part $::env(INTEGRATION_PART)
set odb $::env(INTEGRATION_ODB)
set spef $::env(INTEGRATION_SPEF)
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    error "integration: $file is missing"
  }
}
set out [open $::env(INTEGRATION_FIGURES) w]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# corner libraries
if {$part ne "layout"} {
  set corner $::env(INTEGRATION_CORNER)
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    lappend libs $lib_dir/$macro.lib
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      error "integration: $lib is missing"
    }
    # the condition on the clock gates' clock arc leaves every gated register unclocked once
    # scan_en is held at 1 (no path from scan_in at all), so shift reads the SEQ libraries without it
    if {$part eq "shift" && [string match *_SEQ_* $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
      if {$removed == 0} {
        error "integration: $lib has no condition on its clock gates' clock arc"
      }
      set lib $::env(INTEGRATION_LIBS)/[file tail $lib]
      file mkdir [file dirname $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}

read_db $odb
set block [ord::get_db_block]
if {$part ne "layout"} {
  foreach instance [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $instance] eq "" && [get_pins -quiet -of_objects $instance] ne ""} {
      error "integration: [get_full_name $instance] has no $tag Liberty cell"
    }
  }
}
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $out "die [box_um $die]"

if {$part eq "layout"} {
  # signal pins by edge
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
      set side west
      set position [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
      set position [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
      set position [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
      set position [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    } else {
      error "integration: pin [$bterm getName] lies on no die edge"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
    puts $out "pin [$bterm getName] [string tolower [$bterm getIoType]] $side [join [lsort -unique $layers] ,] $position [box_um $box]"
  }

  # supply pins and wiring
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          puts $out "supply_pin $name [[$pin_box getTechLayer] getName] [box_um $pin_box]"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          puts $out "supply_wire $name [[$wire getTechLayer] getName] [$wire getWireShapeType] [box_um $wire]"
        }
      }
    }
  }

  # keep-out
  lassign [keepout_box $block] x0 y0 x1 y1
  puts $out "keepout [um $x0] [um $y0] [um $x1] [um $y1]"
  foreach blockage [$block getBlockages] {
    puts $out "placement_blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um [$blockage getBBox]]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "routing_blockage [[$box getTechLayer] getName] [box_um $box]"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $out "routing_layer [$layer getName] [string tolower [$layer getDirection]]"
    }
  }

  # scan chains, followed from scan_in through buffers and inverters to each SI and on from QN
  # breadth first, as the check of the final database does, since a QN net also feeds buffers
  # and inverters of the function
  proc follow {net} {
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net buffers inverters
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst] $buffers $inverters]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName] $buffers $inverters]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master] && [dict size $seen] < 64} {
          set inverted [string match INV* $master]
          lappend queue [list [[$inst findITerm Y] getNet] [expr {$buffers + !$inverted}] [expr {$inverters + $inverted}]]
        }
      }
    }
    return [list open "" 0 0]
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr flops
    }
  }
  puts $out "scan_flops $flops"
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set buffers 0
    set inverters 0
    set head ""
    set tail ""
    while {1} {
      lassign [follow $net] kind object added_buffers added_inverters
      incr buffers $added_buffers
      incr inverters $added_inverters
      if {$kind ne "flop" || $length > $flops} {
        break
      }
      incr length
      if {$head eq ""} {
        set head [string map {\\ ""} [$object getName]]
      }
      set tail [string map {\\ ""} [$object getName]]
      set net [[$object findITerm QN] getNet]
    }
    if {$kind ne "port"} {
      set object "none"
    }
    puts $out "chain $chain $length $buffers $inverters $object $head $tail"
  }
}

# clock insertion, midway between early and late as the port budgets count it
if {$part eq "clock"} {
  source [file dirname [info script]]/timing_figures.tcl
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc constraints/bfc_func.sdc
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "integration: clk reaches no register, or more than one corner is loaded"
  }
  set port_registers [port_registers]
  # the clock net's loads, whose arrival is the SDC's driving cell and the port's wire
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set at_load [dict get [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise] clk]
      puts $out "clock_load $corner [get_full_name $load] [ps [lindex [dict values $at_load] 0]]"
    }
  }
  puts $out "registers $corner [dict size $pins] [ps [lindex [dict values $means] 0]]"
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $port_registers $instance]} {
      puts $out "port_register $corner [string map {" " _} $instance] [ps [lindex [dict values $corners] 0]]"
    }
  }
  puts $out "port_register_count $corner [dict size $port_registers]"
}

# scan shift: links run from a register to a scan input pin, the chains end at the scan ports
if {$part eq "shift"} {
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc constraints/bfc_shift.sdc
  proc worst {paths} {
    set slack Inf
    set endpoint none
    foreach path $paths {
      if {[get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    return [list [format %.1f $slack] [string map {" " _} $endpoint]]
  }
  set cases [list \
    links [list -from [all_registers -clock_pins] -to [get_pins -hierarchical -filter "name==SI"]] \
    scan_in [list -from [get_ports scan_in*]] \
    scan_out [list -to [get_ports scan_out*]] \
    all {}]
  foreach {group options} $cases {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
      puts $out "shift $corner $group $check [join [worst $paths]]"
    }
  }
}

puts $out "end $part"
close $out
