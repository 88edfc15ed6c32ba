# ----------------------------------------------------------------------------
# config.mk : settings of the version 2 top, laid out again
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top/config.mk

ILV_V2_FLOW := $(ILV_ROOT)/flow/ilv_top_v2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The RTL of version 2 is the release's RTL with the counter clear patch, as
# the ECO of release 1.1 synthesizes it. The lanes enter by views that also
# carry the hold checks of their scan and configuration pins.
export ECO_PATCH     = $(ILV_ROOT)/eco/counter_clear.patch
export ECO_SOURCE    = $(ILV_ROOT)/build/ilv_top_v2/src
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))

ILV_LANE_VIEWS       = $(ILV_ROOT)/build/ilv_lane/views_v2
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ILV_LANE_VIEWS)/ilv_lane.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ILV_LANE_VIEWS)/ilv_lane_SS.lib
export SLOW_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ILV_LANE_VIEWS)/ilv_lane_SS.lib
export FAST_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ILV_LANE_VIEWS)/ilv_lane_FF.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SRAM clocks further ahead, and the divider on the deepest tree level that
# keeps clk_cfg ahead of clk_core
export POST_CTS_TCL = $(ILV_V2_FLOW)/cts_post.tcl

# Scan shift with the capture race into the lanes timed on their views
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_top_v2_shift.sdc

# The views now time every path that crosses a lane pin, so hold repair
# works to the 5 ps that covers the flow's extraction against sign-off's
# (4 ps seen). Placement estimates miss extracted hold by up to 16 ps both
# ways, so the routed repair below settles what the tree stage leaves.
export HOLD_SLACK_MARGIN = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Hold is repaired on the filled route in every mode, one session a mode
export ECO_HOLD_SDCS   = $(ILV_ROOT)/constraints/ilv_top_f1.sdc $(ILV_ROOT)/constraints/ilv_top_f2.sdc \
                         $(ILV_ROOT)/constraints/ilv_top_v2_shift.sdc
export ECO_HOLD_SDC    = $(lastword $(ECO_HOLD_SDCS))
export ECO_HOLD_MARGIN = 5
