# ----------------------------------------------------------------------------
# config.mk : the top of speed grade 1100
# ----------------------------------------------------------------------------
# Revision B's flow, outline, pins, spare plan, south strip cap and hold
# methods, on the grade lane's views and the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top_revb/config.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Revision B's sources, version 3, and the grade's testbench patch in the
# same copy
export ECO_PATCH      = $(ILV_ROOT)/eco/counter_clear.patch $(ILV_ROOT)/eco/freeze_counters.patch \
                        $(ILV_ROOT)/eco/frame_pairing.patch $(ILV_ROOT)/eco/lock_loss.patch \
                        $(ILV_ROOT)/eco/missed_markers.patch $(ILV_ROOT)/eco/lane_reenable.patch \
                        $(ILV_ROOT)/tests/frame_pairing_bench.patch $(ILV_ROOT)/tests/grade_1100_bench.patch
export ECO_SOURCE     = $(ILV_ROOT)/build/ilv_top_1100/src
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/build/ilv_top_revb/src/%,$(ECO_SOURCE)/%,$(VERILOG_FILES))
export SDC_FILE       = $(ILV_ROOT)/constraints/ilv_top_1100_flow.sdc

# Sign-off constraints by mode, ilv_top_1100_f1.sdc and so on
export MODE_SDC_STEM  = $(ILV_ROOT)/constraints/ilv_top_1100

export LANE_BUILD     = build/ilv_lane_1100
ILV_LANE_VIEWS        = $(ILV_ROOT)/$(LANE_BUILD)/views_v2
export ADDITIONAL_GDS = $(ILV_ROOT)/$(LANE_BUILD)/final.gds

# Flat timing bounds the lanes' crossings by the grade's core period
export LANE_CROSSING_PS = 909.1

# The grade lane's shift windows, which the top's clock check holds
export LANE_WINDOW_SDC = $(ILV_ROOT)/constraints/ilv_lane_1100_shift.sdc

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_top_1100_shift.sdc
export ECO_HOLD_SDCS  = $(ILV_ROOT)/constraints/ilv_top_1100_f1.sdc $(ILV_ROOT)/constraints/ilv_top_1100_f2.sdc \
                        $(ILV_ROOT)/constraints/ilv_top_1100_hold_shift.sdc

# The lane windows as in revision B, then delay on the register file's
# scan_clk input until the lanes take their configuration with hold met
export SHIFT_HOLD_TCL = $(ILV_ROOT)/flow/ilv_top_1100/shift_balance.tcl
