# ----------------------------------------------------------------------------
# config.mk : the version 2 top laid out again with spare cells
# ----------------------------------------------------------------------------
# The flow of the version 2 top of release 1.2, on the lanes laid out with
# spare cells, with the spare clusters of the specification's change
# provisions and hold settled on the routed database.
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top_v2/config.mk

ILV_SPARE_FLOW := $(ILV_ROOT)/flow/ilv_top_spare

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The version 2 RTL in a patched copy of its own, and the lanes of the
# tape-out base by the views that time every lane pin class
export ECO_SOURCE     = $(ILV_ROOT)/build/ilv_top_spare/src
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/build/ilv_top_v2/src/%,$(ECO_SOURCE)/%,$(VERILOG_FILES))

export LANE_BUILD     = build/ilv_lane_spare
ILV_LANE_VIEWS        = $(ILV_ROOT)/$(LANE_BUILD)/views_v2
export ADDITIONAL_GDS = $(ILV_ROOT)/$(LANE_BUILD)/final.gds

# The lane's shift constraints, whose window for the top's trees at the lane
# clock pins the top's clock check holds
export LANE_WINDOW_SDC = $(ILV_ROOT)/constraints/ilv_lane_spare_shift.sdc

# ----------------------------------------------------------------------------
# Placement and spare cells
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(ILV_SPARE_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL       = $(ILV_SPARE_FLOW)/place_repair.tcl
export SPARE_PLAN            = $(ILV_SPARE_FLOW)/spares.tcl
export SPARE_LIST            = $(RESULTS_DIR)/3_3_spares.tsv
export SPARE_CLUSTERS        = $(RESULTS_DIR)/3_3_spare_clusters.tsv

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The divider taken to the clk_core test mux with the buffers on either side
# of its output inverter, version 2's SRAM clocks and divider level, then
# the repair with the spare flops left out of the small clock trees
export PRE_CTS_TCL  = $(ILV_SPARE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ILV_SPARE_FLOW)/cts_post.tcl

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# As in the lane: before routing only ends more than 11 ps under zero on
# estimates are repaired, the shift repair reads the fast corner alone, and
# every mode is settled to 5 ps on the filled route with the constraints
# read after extraction.
export HOLD_SLACK_MARGIN = -11
# The placement stage does not see the flow's margin, so it gets its own
export PLACE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export SHIFT_HOLD_TCL    = $(ILV_ROOT)/flow/common/repair_shift_fast.tcl
export ECO_TCL           = $(ILV_COMMON_FLOW)/eco_hold.tcl
