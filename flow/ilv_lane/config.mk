# ----------------------------------------------------------------------------
# config.mk : flow settings of the ilv_lane partition
# ----------------------------------------------------------------------------
ILV_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ILV_LANE_FLOW := $(ILV_ROOT)/flow/ilv_lane

export DESIGN_NAME     = ilv_lane
export DESIGN_NICKNAME = ilv_lane

include $(ILV_ROOT)/flow/common/asap7.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(addprefix $(ILV_ROOT)/rtl/, \
                         ilv_lane.sv ilv_lane_config.sv ilv_lane_input.sv ilv_llr_unpack.sv \
                         ilv_marker_detect.sv ilv_lock_fsm.sv ilv_llr_scale.sv ilv_llr_saturate.sv \
                         ilv_row_packer.sv ilv_async_fifo.sv ilv_row_out.sv ilv_clock_mux.sv \
                         ilv_sync.sv ilv_reset_sync.sv ilv_clock_gate.sv)
export SDC_FILE     ?= $(ILV_ROOT)/constraints/ilv_lane_flow.sdc
export CLOCK_PORTS   = clk_hb clk_lb clk_core
export SCAN_OUTPUTS  = scan_out

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 1 wide by 1.5 high, the core holding the scan netlist and its taps at 62%
export DIE_AREA  = 0 0 49.356 73.98
export CORE_AREA = 0.54 0.54 48.816 73.44
export PDN_TCL   = $(ILV_LANE_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(ILV_LANE_FLOW)/pins.tcl
export PLACE_DENSITY        = 0.70

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(ILV_COMMON_FLOW)/cts_pre.tcl

# Timing is repaired in the hook, once the port delays follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ILV_COMMON_FLOW)/cts_post.tcl
export ILV_FLOW_SDC           = $(SDC_FILE)

# Hold of scan shift, repaired after the tree in a session of its own
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_lane_shift.sdc

# Repair margins, in ps
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
