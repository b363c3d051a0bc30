# gated, port, or the cell that stops the walk back from a clock net
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources $net]} {
    return [dict get $clock_sources $net]
  }
  set source ""
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    set source port
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$source eq "" && [llength $driver] != 1} {
    set source "[llength $driver] drivers on [get_full_name $net]"
  }
  if {$source eq ""} {
    set instance [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $instance]
    set name [get_name $cell]
    if {[string match ICGx1_ASAP7_75t_* $name]} {
      set upstream [clock_source [get_nets -of_objects [get_pins [get_full_name $instance]/CLK]]]
      set source [expr {$upstream in {port gated} ? "gated" : $upstream}]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set source [clock_source [get_nets -of_objects [get_pins -of_objects $instance -filter "direction==input"]]]
    } else {
      set source $name
    }
  }
  dict set clock_sources $net $source
  return $source
}

set clock_sources {}
set flops 0
set gated_flops 0
set macros 0
set gated_macros 0
set ungated {}

foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $clock_pin]
  set source [clock_source [get_nets -of_objects $clock_pin]]
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    incr macros
    if {$source eq "gated"} {
      incr gated_macros
    }
    continue
  }
  incr flops
  if {$source eq "gated"} {
    incr gated_flops
  } else {
    lappend ungated "[get_full_name $instance] ($source)"
  }
}

if {$flops == 0} {
  error "no flops found"
}
puts "ungated flops [llength $ungated]"
foreach line [lrange [lsort $ungated] 0 19] {
  puts "  $line"
}
puts "macros behind a clock gate $gated_macros of $macros"
puts "gated flops $gated_flops of $flops"
puts [format "gated share %.2f %%" [expr {100.0 * $gated_flops / $flops}]]
