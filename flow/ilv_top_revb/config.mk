# ----------------------------------------------------------------------------
# config.mk : revision B of the top, version 3 in every layer
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top_spare/config.mk

ILV_REVB_FLOW := $(ILV_ROOT)/flow/ilv_top_revb

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Version 3 is the freeze patch applied after the counter clear patch, and
# the frame pairing repair, its lock loss cut and the cut's mends for
# missed markers and for a lane enabled again after both, synthesized
# afresh on the spare lane's second views
export ECO_PATCH      = $(ILV_ROOT)/eco/counter_clear.patch $(ILV_ROOT)/eco/freeze_counters.patch \
                        $(ILV_ROOT)/eco/frame_pairing.patch $(ILV_ROOT)/eco/lock_loss.patch \
                        $(ILV_ROOT)/eco/missed_markers.patch $(ILV_ROOT)/eco/lane_reenable.patch \
                        $(ILV_ROOT)/tests/frame_pairing_bench.patch
export ECO_SOURCE     = $(ILV_ROOT)/build/ilv_top_revb/src
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/build/ilv_top_spare/src/%,$(ECO_SOURCE)/%,$(VERILOG_FILES))

# ----------------------------------------------------------------------------
# Placement and spare cells
# ----------------------------------------------------------------------------
# A density cap over the south strip's hot span, and clusters on the
# routing band's centre line besides release 1.3's grid and pool
export PRE_GLOBAL_PLACE_TCL  = $(ILV_REVB_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(ILV_REVB_FLOW)/global_place_post.tcl
export SPARE_PLAN            = $(ILV_REVB_FLOW)/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The lane clock windows in shift are met on the tree stage's wires by delay
# on scan_clk ahead of the lane clock test muxes, or on a lane's own clock
# pins where it alone needs it, ahead of the shift hold repair
export SHIFT_HOLD_TCL = $(ILV_REVB_FLOW)/shift_balance.tcl

# Each SRAM's clock is fed from the tree level that puts it at least 90 ps
# ahead of its bank interface at SS, where one exists. With the level
# nearest 90 ps, banks 0, 1 and 4 of the lock loss mend's first layout came
# 54 to 68 ps ahead, and their inputs took 416 of its 618 hold buffers; the
# other banks, 76 to 86 ps ahead, took none. Setup on the SRAM inputs keeps
# over 500 ps, and the SRAM's 218 ps clock to output covers the read side.
export SRAM_LEAD_RULE = floor

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL = $(ILV_REVB_FLOW)/route_setup.tcl

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Flat timing across the lanes must keep +5 ps at FF on every path with a
# segment in the top. The routed repair keeps 8 ps on its own parasitics,
# where revision A's 5 ps left +3.1 ps on sign-off's, and in shift the spare
# lane's boundary terms more at the lane pins whose views overstate hold.
# Its session prints the router's overflow table of the nets it reroutes.
export ECO_HOLD_SDCS   = $(ILV_ROOT)/constraints/ilv_top_f1.sdc $(ILV_ROOT)/constraints/ilv_top_f2.sdc \
                         $(ILV_ROOT)/constraints/ilv_top_revb_hold_shift.sdc
export ECO_HOLD_MARGIN = 8
export ECO_TCL         = $(ILV_REVB_FLOW)/eco_hold.tcl
