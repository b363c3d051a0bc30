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

read_db $::env(POWER_ODB)

# a cell of another flavour would add no power at all
set unmapped {}
foreach instance [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $instance] eq "" && [get_pins -quiet -of_objects $instance] ne ""} {
    lappend unmapped [get_full_name $instance]
  }
}
if {$unmapped ne ""} {
  error "[llength $unmapped] instances have no TT Liberty cell, such as [lindex $unmapped 0]"
}

# parasitics are none, placement or the routed database's SPEF
set parasitics $::env(POWER_PARASITICS)
set clock_tree_built [expr {$parasitics ni {none placement}}]
read_sdc $::env(POWER_SDC)
if {$parasitics eq "placement"} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
  read_spef $parasitics
}
puts "netlist [file tail $::env(POWER_ODB)]"
puts "parasitics [file tail $parasitics]"

source [file dirname [info script]]/gated_flops.tcl

# activity and power of each workload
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

foreach {workload vcd} $::env(POWER_VCDS) {
  puts "workload $workload"
  read_vcd -scope $::env(POWER_SCOPE) $vcd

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
}
