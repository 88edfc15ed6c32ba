# ----------------------------------------------------------------------------
# config.mk : the lane of speed grade 1100
# ----------------------------------------------------------------------------
# The spare lane's flow, outline, pins, spare clusters and hold methods, on
# the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_lane_spare/config.mk

ILV_GRADE_FLOW := $(ILV_ROOT)/flow/ilv_lane_1100

export LANE_BUILD = build/ilv_lane_1100

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The lane's RTL as released. The copy with the version patches and the
# grade's testbench patch holds the bench that hosts the lane.
export ECO_PATCH  = $(ILV_ROOT)/eco/counter_clear.patch $(ILV_ROOT)/eco/freeze_counters.patch \
                    $(ILV_ROOT)/tests/grade_1100_bench.patch
export ECO_SOURCE = $(ILV_ROOT)/build/ilv_lane_1100/src
export SDC_FILE   = $(ILV_ROOT)/constraints/ilv_lane_1100_flow.sdc

# Sign-off constraints by mode, ilv_lane_1100_f1.sdc and so on
export MODE_SDC_STEM = $(ILV_ROOT)/constraints/ilv_lane_1100

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spare lane's pins, from its own pin placement
export PRE_IO_PLACEMENT_TCL = $(ILV_GRADE_FLOW)/pins.tcl
export LANE_PIN_FILE        = $(ILV_ROOT)/build/ilv_lane_spare/results/3_2_place_iop.tcl

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_lane_1100_shift.sdc
export ECO_HOLD_SDCS  = $(ILV_ROOT)/constraints/ilv_lane_1100_f1.sdc $(ILV_ROOT)/constraints/ilv_lane_1100_f2.sdc \
                        $(ILV_ROOT)/constraints/ilv_lane_1100_shift.sdc

# The routed hold repair prints the router's overflow table of each of its
# reroutes, which the lane's congestion check reads
export ECO_TCL = $(ILV_ROOT)/flow/ilv_top_revb/eco_hold.tcl
