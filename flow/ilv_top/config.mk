# ----------------------------------------------------------------------------
# config.mk : flow settings of the ilv_top level
# ----------------------------------------------------------------------------
ILV_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ILV_TOP_FLOW := $(ILV_ROOT)/flow/ilv_top

export DESIGN_NAME     = ilv_top
export DESIGN_NICKNAME = ilv_top

include $(ILV_ROOT)/flow/common/asap7.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The lanes enter as hardened blocks, by their abstract and timing views.
ILV_LANE_VIEWS ?= $(ILV_ROOT)/build/ilv_lane/views

export VERILOG_FILES = $(addprefix $(ILV_ROOT)/rtl/, \
                         ilv_top.sv ilv_frame_ctrl.sv ilv_bank_arbiter.sv ilv_bank_if.sv \
                         ilv_sram_256x128.sv ilv_read_seq.sv ilv_read_rotate.sv \
                         ilv_column_shuffle.sv ilv_output_reg.sv ilv_event_counters.sv \
                         ilv_regfile.sv ilv_clock_div.sv ilv_clock_test_mux.sv \
                         ilv_reset_sync.sv ilv_sync.sv ilv_clock_gate.sv)
export SDC_FILE     ?= $(ILV_ROOT)/constraints/ilv_top_flow.sdc
export CLOCK_PORTS   = clk_core clk_hb clk_lb scan_clk
export SCAN_OUTPUTS  = scan_out
export PARTITIONS    = ilv_lane

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ILV_LANE_VIEWS)/ilv_lane.lef
export ADDITIONAL_GDS       = $(ILV_ROOT)/build/ilv_lane/final.gds
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ILV_LANE_VIEWS)/ilv_lane_SS.lib
export SLOW_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ILV_LANE_VIEWS)/ilv_lane_SS.lib
export FAST_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ILV_LANE_VIEWS)/ilv_lane_FF.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The width is the lane row, four 49.356 um lanes on a 51.408 um pitch
# (2.052 um channels, the pitch on the 0.432 um lane grid). The height
# stacks the dm buffer rows, the 73.98 um lanes, the routing band, the SRAM
# row and the south strip.
export DIE_AREA            = 0 0 206.172 187.11
export CORE_AREA           = 1.296 1.08 204.876 186.03
export MACRO_PLACEMENT_TCL = $(ILV_TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 0 0
# Rows stop 1.2 um short of every macro: this clears the SRAM pin edges for
# M4 access and removes the rows of the lane channels, which get no taps.
export MACRO_ROWS_HALO_X   = 1.2
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(ILV_TOP_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(ILV_TOP_FLOW)/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ILV_TOP_FLOW)/port_buffers.tcl
export POST_RESIZE_TCL       = $(ILV_TOP_FLOW)/place_repair.tcl
# At 0.55 the global route kept 2 to 7 tracks of overflow in the SRAM pin
# channels, with the reserve of fastroute.tcl; at 0.50 it kept none
export PLACE_DENSITY         = 0.50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(ILV_TOP_FLOW)/cts_pre.tcl

# Timing is repaired in the hook, once the port delays follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ILV_TOP_FLOW)/cts_post.tcl
export ILV_FLOW_SDC           = $(SDC_FILE)

# Hold of scan shift, repaired after the tree in a session of its own
export SHIFT_HOLD_SDC = $(ILV_ROOT)/constraints/ilv_top_shift.sdc

# Repair margins, in ps. Hold on extracted wires came out up to 9 ps below
# the placement estimate on the scan paths, so hold keeps 15 ps.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
# The tree is priced at M5's values, and its root nets, at double spacing,
# took the last M4 tracks where the read crossing meets the south strip.
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(ILV_TOP_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(ILV_TOP_FLOW)/congestion_grid.tcl

# Hold of scan shift, repaired again on the filled route with extracted
# wires. Sign-off's extraction read up to 4 ps worse than the flow's.
export ECO_TCL         = $(ILV_TOP_FLOW)/eco_hold.tcl
export ECO_HOLD_SDC    = $(ILV_ROOT)/constraints/ilv_top_shift.sdc
# Flat timing read scan_in into the lanes' chains 12.8 ps worse than the
# lane views do, so the margin covers that as well.
export ECO_HOLD_MARGIN = 20

# Repair on global routes put 13,561 buffers on 12,205 nets into and over the
# lanes and SRAMs, and the route then overflowed 50 times as much. That
# repair also buffers against crosstalk, which no limit asks for. Without
# it the routed top's worst slew is 103 ps against Liberty's 301 ps at SS,
# and its worst load 5.1 fF against 23 fF, so the placed netlist is kept.
export SKIP_INCREMENTAL_REPAIR = 1
