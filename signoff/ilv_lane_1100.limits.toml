# Jepara-ILV lane partition, speed grade 1100: every functional clock 10% above
# the specification's, every other limit unchanged
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.9091          # longest bound on a crossing: one clk_core period

# Clocks by mode at 1.1 GHz, 990 MHz and 825 MHz; scan shift is held to scan_clk alone
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk_core"]
modes = ["F1", "F2"]
period_ns = 0.9091
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk_hb"]
modes = ["F1"]
period_ns = 1.0101
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk_lb"]
modes = ["F2"]
period_ns = 1.2121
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
