if {![file isfile $::env(PICTURE_ODB)]} {
  error "no database $::env(PICTURE_ODB)"
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# cells with a function, by kind
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set kinds [$inst getName] macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match ICG* [$master getName]]} {
    dict set kinds [$inst getName] clock_gate
  } elseif {[$master isSequential]} {
    dict set kinds [$inst getName] register
  } else {
    dict set kinds [$inst getName] logic
  }
}
if {![dict size $kinds]} {
  error "no cells in $::env(PICTURE_ODB)"
}

# clock tree, the buffers, inverters and clock gates driven from clk through the same
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  error "no clk port in $::env(PICTURE_ODB)"
}
set tree {}
set nets [list [$clock_port getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || [dict exists $tree $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB|INV|CKINVDC)} [$master getName]]
        || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set tree $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# registers, clock gates, macros, the tree and every cell named by its unit end a search; each
# unit has a bit of its own, and bit 0 stands for ports and cells of no unit
set bits {}
set units {1 shared}
set sinks {}
dict for {name kind} $kinds {
  set unit ""
  regexp {^(g_lane\[[0-9]\]|u_[a-z0-9]+)\.} [string map {\\ ""} $name] -> unit
  if {$kind eq "logic" && $unit eq "" && ![dict exists $tree $name]} {
    continue
  }
  if {$unit eq ""} {
    dict set sinks $name 1
    continue
  }
  if {![dict exists $bits $unit]} {
    set bit [expr {1 << ([dict size $bits] + 1)}]
    dict set bits $unit $bit
    dict set units $bit $unit
  }
  dict set sinks $name [dict get $bits $unit]
}

# loads of each unnamed cell, the unnamed ones to follow and the rest as a fixed mask
set followers {}
set fixed {}
dict for {name kind} $kinds {
  if {![dict exists $sinks $name]} {
    dict set followers $name {}
    dict set fixed $name 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  set mask 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } elseif {![dict exists $kinds $name]} {
      continue
    } elseif {[dict exists $sinks $name]} {
      set mask [expr {$mask | [dict get $sinks $name]}]
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      set mask [expr {$mask | 1}]
    }
  }
  foreach name $drivers {
    if {[dict exists $fixed $name]} {
      dict lappend followers $name {*}$loads
      dict set fixed $name [expr {[dict get $fixed $name] | $mask}]
    }
  }
}

# an unnamed cell belongs to a unit when every end that its output reaches through unnamed logic
# is that unit's, and is shared otherwise; the search runs without recursion to spare the stack
set reach {}
dict for {start kind} $kinds {
  if {[dict exists $sinks $start] || [dict exists $reach $start]} {
    continue
  }
  set stack [list [list $start 0]]
  set visiting {}
  while {[llength $stack]} {
    lassign [lindex $stack end] name expanded
    set stack [lreplace $stack[set stack {}] end end]
    if {[dict exists $reach $name]} {
      continue
    }
    set next [dict get $followers $name]
    if {!$expanded} {
      if {[dict exists $visiting $name]} {
        error "a loop of unnamed logic passes $name"
      }
      dict set visiting $name 1
      lappend stack [list $name 1]
      foreach follower $next {
        if {![dict exists $reach $follower]} {
          lappend stack [list $follower 0]
        }
      }
      continue
    }
    dict unset visiting $name
    set mask [dict get $fixed $name]
    foreach follower $next {
      set mask [expr {$mask | [dict get $reach $follower]}]
    }
    dict set reach $name $mask
  }
}

# boxes by colour, the unit's logic under its own name with .logic added
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set counts {}
dict for {name kind} $kinds {
  set inst [$block findInst $name]
  if {$kind eq "macro"} {
    set colour macro
  } elseif {$kind ne "clock_gate" && [dict exists $tree $name]} {
    set colour clock
  } elseif {[dict exists $sinks $name]} {
    set colour [dict get $units [dict get $sinks $name]]
  } else {
    set mask [dict get $reach $name]
    if {$mask != 1 && [dict exists $units $mask]} {
      set colour [dict get $units $mask].logic
    } elseif {[string match hold* $name] && [string match BUF* [[$inst getMaster] getName]]} {
      set colour hold
    } else {
      set colour shared
    }
  }
  dict incr counts $colour
  set box [$inst getBBox]
  puts $out "$colour [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

dict for {colour count} [lsort -stride 2 $counts] {
  puts [format "picture: %-20s %6d cells" $colour $count]
}
