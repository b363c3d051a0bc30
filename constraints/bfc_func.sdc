create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM macros have only a typical view, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# functional mode: scan shift and the clock gates' test enable are off
set_case_analysis 0 [get_ports scan_en]

set sample_inputs [get_ports {in_valid in_sym in_data[*]}]
set beam_outputs [get_ports {out_valid out_sym out_data[*] out_err}]
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $sample_inputs $control_inputs]
set_load 5 [concat $sample_inputs $beam_outputs $control_inputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples from the ddc neighbour
set_input_delay {*}$outside -max 362 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

# beams to the fronthaul packer
set_output_delay {*}$outside -max 407 $beam_outputs
set_output_delay {*}$outside -min 0 $beam_outputs

# reset and scan
set_input_delay {*}$outside -max 362 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 407 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
