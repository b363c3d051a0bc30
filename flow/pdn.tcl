source [file dirname [info script]]/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails on M1, M8 straps across the core and M9 straps across the die, whose ends are the supply pins
# an M8 strap sits over one rail of its own net, so the rails of the other net keep room for their via stacks
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.3 -spacing 2.13 -pitch 19.98 -offset 4.32 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $::m9_width -spacing [expr {$::m9_pitch / 2 - $::m9_width}] -pitch $::m9_pitch \
  -offset $::m9_offset -starts_with POWER -extend_to_boundary
# a VSS strap at each core edge, since the pattern above leaves the first and last VSS strap 7.0 and
# 8.0 um from the core's west and east edges, where the port registers stand with their clock and hold
# buffers (run 11: VSS peak 2.50% at x = 1.3 um); with them every rail lies within 5 um of a stack of
# each net, as the specification's Layers and power grid asks. Beside a 1.2 um strap the deck wants
# 1.0 um of space (M9 spacing table), which leaves 1.4 um between the core's west edge and the first
# VDD strap: both edge straps are narrow, the west one flush with the core edge and the east one as
# far from the last VDD strap; pdngen takes an offset to the strap's centre
set core_x0 [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set edge_centres {}
foreach strap [m9_straps [ord::get_db_block]] {
  lassign $strap net centre width
  if {$width < $::m9_width} {
    lappend edge_centres [expr {$centre - $core_x0}]
  }
}
lassign [lsort -real $edge_centres] west_centre east_centre
add_pdn_stripe -grid core -layer M9 -width $::m9_edge_width -nets VSS -number_of_straps 2 \
  -offset $west_centre -pitch [expr {$east_centre - $west_centre}] -extend_to_boundary
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M4 supply stripes up to the M9 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 6
