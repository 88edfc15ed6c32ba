# ----------------------------------------------------------------------------
# config.mk : version 3 as a metal-only change on the spare top
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../ilv_top_spare/config.mk

ILV_MECO_FLOW := $(ILV_ROOT)/flow/ilv_top_meco1

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Version 3 is the freeze patch applied after the counter clear patch. Its
# RTL is synthesized alone for the equivalence check, and the layout starts
# from the routed spare top.
export ECO_PATCH      = $(ILV_ROOT)/eco/counter_clear.patch $(ILV_ROOT)/eco/freeze_counters.patch
export ECO_SOURCE     = $(ILV_ROOT)/build/ilv_top_meco1/src
export VERILOG_FILES := $(patsubst $(ILV_ROOT)/build/ilv_top_spare/src/%,$(ECO_SOURCE)/%,$(VERILOG_FILES))

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The spares are wired by the edit, the changed nets are routed on M2 to M5
# with every other net held as special wiring, and their routes are spliced
# into the edited base.
export MECO_START     = $(ILV_ROOT)/build/ilv_top_spare/results/6_final.odb
export MECO_EDIT_TCL  = $(ILV_MECO_FLOW)/meco_edit.tcl
export MECO_ROUTE_TCL = $(ILV_MECO_FLOW)/meco_route.tcl
export MECO_NETS      = $(ILV_MECO_FLOW)/nets.tsv
