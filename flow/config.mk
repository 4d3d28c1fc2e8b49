# OpenROAD-flow-scripts configuration for coniston_lfu
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = coniston_lfu
export DESIGN_NICKNAME = coniston_lfu
export FLOW_DIR
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# design and synthesis
include $(FLOW_DIR)/synth.mk

# floorplan
export DIE_AREA = 0 0 280.8 140.4
export CORE_AREA = 2.7 1.35 278.1 139.05
export PASSTHRU_COLUMN_WIDTH = 10
# own pin placement: the flow's place_pins is skipped once this is set
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SKIP_REPORT_METRICS = 1

# routing layers: M8 and M9 belong to the switch
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
