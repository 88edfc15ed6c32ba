# Jepara-ILV lane partition, laid out again with spare cells: the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.0             # longest bound on a crossing: one clk_core period

# Clocks by mode; scan shift is held to scan_clk alone
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk_core"]
modes = ["F1", "F2"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk_hb"]
modes = ["F1"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk_lb"]
modes = ["F2"]
period_ns = 1.333
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.01, 0.03]

# Outline at the specification's starting utilization of 62%: 2,198 um2 of
# cells and taps at the floorplan over 0.62 gives a 3,545 um2 core, and the
# 1:1.5 die around it with two-row margins is at most 3,680 um2
[[goal]]
figure = "die_area_um2"
max = 3680.0
