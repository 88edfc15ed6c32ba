# ----------------------------------------------------------------------------
# targets.tcl : floorplan and scan targets of the lane
# ----------------------------------------------------------------------------

set targets {
  utilization_pct       {62.0 63.0}
  aspect_ratio          1.5
  aspect_tolerance      0.01
  max_routing_layer     M6
  supply_pin_layer      M6
  macro_orientations    {}
  macro_halo_um         0
  placement_blockages   0
  scan_chains           4
  scan_chain_spread     2
  scan_enable_fanout    100
  slvt_max_pct          35
  clock_latency_max_ps  600
  clock_skew_max_ps     80
}

# Pin sides, first match wins
set pin_sides {
  dm_*        north
  scan_*      south
  test_mode   south
  row_*       south
  cfg_*       south
  sts_*       south
  clk_*       south
  *_rst_n     south
}
