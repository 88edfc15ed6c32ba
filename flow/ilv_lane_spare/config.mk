# ----------------------------------------------------------------------------
# config.mk : the lane laid out again with spare cells, for the tape-out base
# ----------------------------------------------------------------------------
# The flow of lane run 005, with the spare clusters of the specification's
# change provisions and the hold methods of the version 2 top. The outline,
# pins and pin order are those of run 005, from the same floorplan and pin
# scripts.
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_lane/config.mk

ILV_SPARE_FLOW := $(ILV_ROOT)/flow/ilv_lane_spare

# The lane's own checks read this layout
export LANE_BUILD = build/ilv_lane_spare

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Made after global placement, fixed there, and compared after every stage
export POST_GLOBAL_PLACE_TCL = $(ILV_COMMON_FLOW)/spare_cells.tcl
export SPARE_PLAN            = $(ILV_SPARE_FLOW)/spares.tcl
export SPARE_LIST            = $(RESULTS_DIR)/3_3_spares.tsv
export SPARE_CLUSTERS        = $(RESULTS_DIR)/3_3_spare_clusters.tsv

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Run 005's repair after the tree, with the spare flops, whose clock pins are
# tied low, left out of the small clock trees
export POST_CTS_TCL = $(ILV_COMMON_FLOW)/cts_post_spare.tcl

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# In shift the top's trees reach clk_core a stated window after the lane
# clock pins, in place of run 005's 100 ps both ways
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_lane_spare_shift.sdc
# The shift repair reads the fast corner alone, whose window it repairs to
export SHIFT_HOLD_TCL = $(ILV_COMMON_FLOW)/repair_shift_fast.tcl

# Hold is settled on the filled route, on extracted wires, to 5 ps in every
# mode. Before routing, the tree and shift stages and the global route
# repair only ends whose estimate lies more than 11 ps under zero: placement
# estimates have missed extracted hold by up to 16 ps either way, so every
# such end also misses the 5 ps once routed, and its buffers are needed.
export HOLD_SLACK_MARGIN = -11
export ECO_TCL           = $(ILV_COMMON_FLOW)/eco_hold.tcl
export ECO_HOLD_SDCS     = $(ILV_ROOT)/constraints/ilv_lane_f1.sdc $(ILV_ROOT)/constraints/ilv_lane_f2.sdc \
                           $(ILV_ROOT)/constraints/ilv_lane_spare_shift.sdc
export ECO_HOLD_SDC      = $(lastword $(ECO_HOLD_SDCS))
export ECO_HOLD_MARGIN   = 5
