set corner $::env(PARENT_CORNER)
set mode $::env(PARENT_MODE)
set timing $::env(PARENT_TIMING)
set work $::env(PARENT_DIR)

# corner libraries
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
if {$timing eq "model"} {
  lappend libs $::env(PARENT_MODEL)
}
foreach lib $libs {
  if {![file readable $lib]} {
    error "check parent: $lib is missing"
  }
  read_liberty $lib
}

# parent netlist
if {$timing eq "flat"} {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $work/parent.v
link_design bfc_parent
if {$timing eq "flat"} {
  read_spef -path u_bfc $::env(BLOCK_SPEF)
  read_spef $work/parent.spef
  report_parasitic_annotation
}

# clock and mode from the block's constraints
set file [open constraints/bfc_$mode.sdc]
set text [read $file]
close $file
if {![regexp -line {^create_clock .*-period (\S+) } $text -> period]} {
  error "check parent: no clock period in constraints/bfc_$mode.sdc"
}
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# a real buffer on the parent's clock, so that clk reaches the block with a slew
set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports clk]

# the shift views leave scan_en free, as flow/view_constraints.tcl does
set held {}
foreach {line value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports (\S+)\]$} $text] {
  if {$mode eq "shift" && $port eq "scan_en"} continue
  set_case_analysis $value [get_pins launch_$port/QN]
  lappend held $port
}

# The block's derates apply to the parent's registers in both timings and to the block's
# contents in the flat one. The model instance is exempt because its arcs carry the block's
# derates already.
set derates [regexp -all -inline -line {^(?:set sram_cells|set_timing_derate) .*$} $text]
if {[llength $derates] != 5} {
  error "check parent: [llength $derates] derate lines in constraints/bfc_$mode.sdc, expected 5"
}
foreach line $derates {
  eval $line
}
if {$timing eq "model"} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_bfc]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_bfc]
}

# slacks at the far side of every port
set out [open $work/${mode}_${corner}_$timing.slacks w]
puts $out "held $held"
set ports [open $work/ports.txt]
foreach line [split [string trim [read $ports]] \n] {
  lassign $line direction port instance
  set pin [get_pins $instance/[expr {$direction eq "input" ? "QN" : "D"}]]
  set figures {}
  foreach check {setup hold} side {max min} {
    foreach rf {rise fall} {
      lappend figures $check $rf [get_property $pin slack_${side}_$rf]
    }
  }
  puts $out "$direction $port $figures"
}
close $ports
puts $out end
close $out
