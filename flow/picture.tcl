read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc unit_of {name} {
  regexp {^(g_lane\[[0-9]\]|u_[a-z0-9]+)} [string map {\\ ""} $name] -> unit
  if {![info exists unit]} { return logic }
  return $unit
}

# die and blockages
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# cells by unit, flops by their own names
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAP*" [$master getName]] || [string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } elseif {[$master isSequential] || [string match "ICG*" [$master getName]]} {
    set kind [unit_of [$inst getName]]
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
