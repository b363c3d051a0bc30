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
export ABC_CLOCK_PERIOD_IN_PS = 904.2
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
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
