# ----------------------------------------------------------------------------
# config.mk : memory derivative M64 of revision B
# ----------------------------------------------------------------------------
# Revision B's flow, outline, pins, spare plan, south strip cap and hold
# methods, on sixteen 256x64 SRAMs in place of eight 256x128
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top_revb/config.mk

ILV_M64_FLOW := $(ILV_ROOT)/flow/ilv_top_m64

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Revision B's sources with the bank wrapper of two halves, and the
# testbench's 256x64 model and pin checks of the halves in the same copy
export ECO_PATCH      = $(ILV_ROOT)/eco/counter_clear.patch $(ILV_ROOT)/eco/freeze_counters.patch \
                        $(ILV_ROOT)/eco/m64_memory.patch $(ILV_ROOT)/tests/m64_bench.patch
export ECO_SOURCE     = $(ILV_ROOT)/build/ilv_top_m64/src
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/build/ilv_top_revb/src/%,$(ECO_SOURCE)/%,$(VERILOG_FILES)) \
                        $(ECO_SOURCE)/rtl/ilv_sram_2x256x64.sv

ILV_SRAM_VIEW         = fakeram_256x64
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(ILV_SRAM_VIEW).lef $(ILV_LANE_VIEWS)/ilv_lane.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/$(ILV_SRAM_VIEW).lib $(ILV_LANE_VIEWS)/ilv_lane_SS.lib
export SLOW_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(ILV_SRAM_VIEW).lib $(ILV_LANE_VIEWS)/ilv_lane_SS.lib
export FAST_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(ILV_SRAM_VIEW).lib $(ILV_LANE_VIEWS)/ilv_lane_FF.lib
export SDC_FILE       = $(ILV_ROOT)/constraints/ilv_top_m64_flow.sdc

# Sign-off constraints by mode, ilv_top_m64_f1.sdc and so on, which derate
# the 256x64's typical view as revision B's derate the 256x128's
export MODE_SDC_STEM  = $(ILV_ROOT)/constraints/ilv_top_m64

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Revision B's outline and macro sites, each bank's site holding its two
# halves, and revision B's signal pins as its routed DEF has them
export MACRO_PLACEMENT_TCL  = $(ILV_M64_FLOW)/macro_place.tcl
export MACRO_BASE_FILE      = $(ILV_ROOT)/build/ilv_top_revb/results/2_2_floorplan_macro.tcl
export PDN_TCL              = $(ILV_M64_FLOW)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(ILV_M64_FLOW)/pins.tcl
export PIN_DEF_FILE         = $(ILV_ROOT)/build/ilv_top_revb/final.def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement repaired slew and length on a half-spread
# placement, where the low halves' write data pins stand 40 um further from
# the lanes than the 256x128's, and buffered 407 of their 1,024 pins (599 um2,
# against revision B's 247 um2). The repair on the final placement buffered 2.
export GPL_TIMING_DRIVEN    = 0
export PRE_GLOBAL_PLACE_TCL = $(ILV_M64_FLOW)/global_place_pre.tcl
export POST_RESIZE_TCL      = $(ILV_M64_FLOW)/place_repair.tcl
export SPARE_PLAN           = $(ILV_M64_FLOW)/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL    = $(ILV_M64_FLOW)/cts_pre.tcl
export POST_CTS_TCL   = $(ILV_M64_FLOW)/cts_post.tcl
# The SRAM halves' tree level nearest 90 ps ahead, as laid out in run m64
export SRAM_LEAD_RULE = nearest
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_top_m64_shift.sdc
export SHIFT_HOLD_TCL = $(ILV_M64_FLOW)/shift_balance.tcl

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
export ECO_HOLD_SDCS  = $(ILV_ROOT)/constraints/ilv_top_m64_f1.sdc $(ILV_ROOT)/constraints/ilv_top_m64_f2.sdc \
                        $(ILV_ROOT)/constraints/ilv_top_m64_hold_shift.sdc

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Revision B's repair in the detailed route step is taken back on the
# derivative, so the filled route gets a setup repair of its own ahead of
# the routed hold repair, on each functional mode's sign-off constraints,
# which also bound the lanes' scan_out crossings
export ECO_SETUP_TCL  = $(ILV_M64_FLOW)/eco_setup.tcl
export ECO_SETUP_SDCS = $(ILV_ROOT)/constraints/ilv_top_m64_f1.sdc $(ILV_ROOT)/constraints/ilv_top_m64_f2.sdc
