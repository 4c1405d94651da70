FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = render_engine
export PLATFORM    = asap7

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_EN_FREE  = 1

# libraries
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at the slow corner and hold at the fast one. The memories have a typical view
# only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design, so it needs override. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*

# floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_grid.tcl

# placement
export PLACE_DENSITY                 = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_timing.tcl

# clock tree
# The constraints are read again once the tree stands, so that port delays count from its mean arrival.
# A skew limit of 0 asks for no skew on purpose and has repair keep the tree.
export CTS_SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_finish.tcl
export CTS_ARGS               = -repair_clock_nets -max_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 10 ps past zero, for the difference between estimated and extracted wires.
export HOLD_SLACK_MARGIN      = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_prepare.tcl

# detailed route
export DETAILED_ROUTE_ARGS   = -droute_end_iter 64 -verbose 1 -spread_off_track
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_finish.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
