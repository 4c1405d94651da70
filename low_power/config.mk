include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# outline and pins of release 1.1
export RELEASE_DEF          = $(PROJECT_DIR)/build/eco/final/render_engine.def
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/fast/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/fast/pins.tcl

# clock tree with the bank clock gates in place of the last buffers
export PRE_CTS_TCL  = $(PROJECT_DIR)/low_power/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/low_power/clock_finish.tcl
