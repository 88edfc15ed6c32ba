# ----------------------------------------------------------------------------
# ilv_top_m64_hold_shift.sdc : shift constraints of the routed hold repair, M64
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ilv_top_m64_shift.sdc]

# ============================================================================
# Lane pins
# ============================================================================
# The lane views misjudge hold in shift by the spare lane's boundary terms
# (tests/boundary_terms_spare.txt, from the flat check on the spare top):
# 13 ps too much at the scan_out and status outputs, and 6 ps too much at
# the cfg and dm inputs. The repair keeps that much more at the ends in the
# top, the scan_out ports and the status synchronizers' first stage, and at
# the lane clock pins that capture the inputs. Sign-off reads the mode's
# own constraints.
set_output_delay {*}$scan_clock -min -13 [get_ports {scan_out[*]}]
set_clock_uncertainty -hold 23 [get_pins -of_objects [get_cells {u_status_sync.stage1*}] -filter "name == CLK"]
set_clock_uncertainty -hold 16 [get_pins {u_lane*/clk_core u_lane*/clk_hb u_lane*/clk_lb}]
