set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}

# typical libraries of the flow's two flavours
foreach vt {LVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# a given netlist needs the kit's LEF before openroad reads it
if {[info exists ::env(POWER_NETLIST)] && $::env(POWER_NETLIST) ne ""} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design bfc
  set netlist $::env(POWER_NETLIST)
} else {
  read_db $::env(POWER_ODB)
  set netlist $::env(POWER_ODB)
}

# a cell of another flavour would add no power at all
set unmapped {}
foreach instance [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $instance] in {"" NULL} && [get_pins -quiet -of_objects $instance] ne ""} {
    lappend unmapped [get_full_name $instance]
  }
}
if {$unmapped ne ""} {
  error "[llength $unmapped] instances have no TT Liberty cell, such as [lindex $unmapped 0]"
}

# parasitics are none, placement or the routed design's SPEF
set parasitics $::env(POWER_PARASITICS)
read_sdc $::env(POWER_SDC)
if {$parasitics eq "placement"} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
  if {![file exists $parasitics]} {
    error "no parasitics file $parasitics"
  }
  read_spef $parasitics
}
puts "netlist [file tail $netlist]"
puts "parasitics [file tail $parasitics]"

source [file dirname [info script]]/gated_flops.tcl

# connections, for the units of unnamed cells
set folder $::env(POWER_INSTANCES)
file mkdir $folder
set registers {}
foreach instance [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $instance] 1
}
set stream [open $folder/pins.tsv w]
foreach net [get_nets *] {
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port eq "NULL"} {
      continue
    }
    puts $stream "port\t[get_full_name $port]\t[get_property $port direction]\t[get_full_name $net]"
  }
}
set leaf_cells {}
foreach instance [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {$cell in {"" NULL}} {
    continue
  }
  lappend leaf_cells $instance
  set name [get_full_name $instance]
  if {[get_property $cell is_memory]} {
    set kind memory
  } elseif {[dict exists $registers $name]} {
    set kind register
  } elseif {[string match ICG* [get_name $cell]]} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  puts $stream "cell\t$name\t[get_name $cell]\t$kind"
  foreach pin [get_pins -of_objects $instance] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      puts $stream "pin\t[get_full_name $pin]\t[get_property $pin direction]\t[get_full_name $net]"
    }
  }
}
close $stream

# activity and power of each window of each workload
set pins [get_pins -hierarchical *]
set memory_cells {}
set flop_outputs {}
foreach instance [all_registers -edge_triggered -cells] {
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    lappend memory_cells $instance
  } else {
    lappend flop_outputs {*}[get_pins -of_objects $instance -filter "direction==output"]
  }
}

foreach {workload window vcd} $::env(POWER_VCDS) {
  puts "workload $workload window $window"
  if {![file exists $vcd]} {
    error "no activity file $vcd for workload $workload, window $window"
  }
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  puts "activity [file tail $vcd]"

  set annotated 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
      incr annotated
    }
  }
  puts "pins annotated $annotated of [llength $pins]"
  set annotated 0
  foreach pin $flop_outputs {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
  puts "flop outputs annotated $annotated of [llength $flop_outputs]"

  report_power -digits 4
  report_power -digits 4 -instances $memory_cells

  set stream [open $folder/$workload.$window.tsv w]
  foreach instance $leaf_cells {
    puts $stream "[get_full_name $instance]\t[join [sta::instance_power $instance [sta::cmd_scene]] \t]"
  }
  close $stream
}
