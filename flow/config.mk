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

# clock tree
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again against the
# built tree, because the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CONISTON_SDC_FILE = $(FLOW_DIR)/coniston_lfu.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# The platform ships no layout for the SRAM, so the merge keeps it as an empty cell
# instead of stopping.
export GDS_ALLOW_EMPTY = fakeram_256x128
