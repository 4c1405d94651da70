include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# constraints at 625 ps
export SDC_FILE     = $(PROJECT_DIR)/constraints/func_fast.sdc
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/func_fast.sdc

# outline and pins of release 1.1
export RELEASE_DEF          = $(PROJECT_DIR)/build/eco/final/render_engine.def
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/fast/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/fast/pins.tcl
