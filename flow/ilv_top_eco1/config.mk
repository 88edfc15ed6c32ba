# ----------------------------------------------------------------------------
# config.mk : settings of the top's first functional ECO
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top/config.mk

ILV_ECO_FLOW := $(ILV_ROOT)/flow/ilv_top_eco1

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The patched copy of the RTL is synthesized alone, for the equivalence
# check. The layout starts from the routed database of release 1.0.
export ECO_PATCH     = $(ILV_ROOT)/eco/counter_clear.patch
export ECO_SOURCE    = $(ILV_ROOT)/build/ilv_top_eco1/src
export ECO_START     = $(ILV_ROOT)/build/ilv_top/results/6_final.odb
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
export ECO_EDIT_TCL = $(ILV_ECO_FLOW)/eco_edit.tcl
export ECO_HOLD_TCL = $(ILV_ECO_FLOW)/eco_hold.tcl
export ECO_MODES    = f1 f2 shift
# Hold is mended only where it misses by the margin below, so that the
# release's own paths keep their buffers. The release's worst hold was
# +10.9 ps at sign-off.
export ECO_HOLD_MARGIN = 5
