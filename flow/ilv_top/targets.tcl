# ----------------------------------------------------------------------------
# targets.tcl : floorplan and scan targets of the top
# ----------------------------------------------------------------------------

# The outline follows from the lane row, the routing band, the SRAM row and
# the south strip, so its height to width is held to that derivation.
set targets {
  utilization_pct       {56.0 57.0}
  aspect_ratio          0.908
  aspect_tolerance      0.01
  max_routing_layer     M7
  supply_pin_layer      M7
  macro_orientations    {R0 MY}
  macro_halo_um         0.5
  placement_blockages   0
  scan_chains           4
  scan_chain_spread     2
  scan_enable_fanout    100
  slvt_max_pct          35
}

# Pin sides, first match wins
set pin_sides {
  dm*         north
  clk_hb      north
  clk_lb      north
  lane_rst_n* north
  fec_*       south
  s_axi_*     east
  cfg_*       east
  clk_core    east
  core_rst_n  east
  scan_*      west
  test_mode   west
}
