# ----------------------------------------------------------------------------
# asap7.mk : flow settings shared by every partition
# ----------------------------------------------------------------------------
ILV_COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT comes first, so that flops and clock buffers are LVT. SLVT stays out
# while the slow corner closes without it.
export ASAP7_USE_VT   = LVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns its own list after this file
# is read, so the whole list is given here as an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export TAPCELL_TCL         = $(ILV_COMMON_FLOW)/tapcell.tcl
export POST_FLOORPLAN_TCL ?= $(ILV_COMMON_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL ?= $(ILV_COMMON_FLOW)/scan_stitch.tcl
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# The flow's metrics reports are left out, since timing is read by the
# project's own report after each stage.
export SKIP_REPORT_METRICS = 1
