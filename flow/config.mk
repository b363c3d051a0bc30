export DESIGN_NAME = bfc
export PLATFORM = asap7
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_SDC)

# libraries
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export CORNER = WC
# ABC's target: the period less the setup uncertainty, the spread between register groups, clock to Q,
# setup and the derate, less the share of wire (the specification's Timing budget); ABC mapped the same
# netlist at 650 and 700 ps
export ABC_CLOCK_PERIOD_IN_PS = 650
export ADDER_MAP_FILE =
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc

# floorplan
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/rail_stacks.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# clock tree and timing repair
# what routing and extraction move FF hold by from the tree to sign-off, plus the 1 ps that the routed
# block keeps (the specification's Timing budget)
export HOLD_SLACK_MARGIN = 9
export SETUP_SLACK_MARGIN = 0
export PRE_CTS_TCL = flow/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
# repair_design (placement and global route) keeps slews a quarter under the limit, since the
# estimated parasitics read low on long nets: run 06 met every slew at global route and routed
# 64 pins over 0.32 ns, the worst 0.417 ns on the scan_en net
export SLEW_MARGIN = 25
export POST_CTS_TCL = flow/cts.tcl
export CTS_SDC_FILE = $(FLOW_SDC)

# scan_en reaches the clock gates ahead of the tree's reference pin, and the stock
# metrics' report_checks -from never ends there, so the stages report their own figures
export SKIP_REPORT_METRICS = 1

# routing
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl

# finish
export PRE_FINAL_REPORT_TCL = flow/final.tcl
export POST_FINAL_REPORT_TCL = flow/final_report.tcl
