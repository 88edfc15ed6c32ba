# ----------------------------------------------------------------------------
# top_clock_targets.tcl : clock targets of the top, flat over the lanes
# ----------------------------------------------------------------------------

# Insertion delay and skew by clock and level (top: the top's own registers,
# lane: those inside the lanes), and skew over both levels together
set targets {
  clock_latency_max_ps {
    clk_core  {top 350 lane 600}
    clk_cfg   {top 420}
    clk_hb    {top 600 lane 600}
    clk_lb    {top 600 lane 600}
  }
  clock_skew_max_ps {
    clk_core  {top 80 lane 80}
    clk_cfg   {top 80}
    clk_hb    {top 80 lane 80}
    clk_lb    {top 80 lane 80}
  }
  hierarchy_skew_max_ps {
    clk_hb    {all 100}
    clk_lb    {all 100}
  }
}
