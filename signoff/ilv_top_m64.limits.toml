# Jepara-ILV top, memory derivative M64: revision B on sixteen 256x64 SRAMs, the specification's limits unchanged
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 5.0   # each half is an SRAM of its own, at the specification's 5 mW

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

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
name = ["clk_cfg", "cfg_clk_o"]
modes = ["F1", "F2"]
period_ns = 2.0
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

# North: demapper data valid from 50 ps to 40% of the lane period
[[timing.port]]
name = ["dm*"]
modes = ["F1"]
input_ns = [0.05, 0.4444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dm*"]
modes = ["F2"]
input_ns = [0.05, 0.5333]
driver = "BUFx4_ASAP7_75t_R"

# South: the decoder's 500 ps setup and 30 ps hold at the pins
[[timing.port]]
name = ["fec_*"]
modes = ["F1", "F2"]
output_ns = [-0.03, 0.5]
load_ff = 10

# East: AXI4-Lite, 1.1 ns input and output delay
[[timing.port]]
name = ["s_axi_*", "cfg_*"]
modes = ["F1", "F2"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift from the tester at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: a frame's 256 beats in consecutive core cycles
[[goal]]
figure = "bench_frame_cycles"
min = 256
max = 256

# Outline at the specification's starting utilization of 56%: 12,911 um2 of
# SRAMs, cells and taps at the floorplan over 0.56 gives 23,055 um2 of core
# outside the lanes, so a 203.58 um core row of four 3,651 um2 lanes and the
# die margins give at most 38,590 um2
[[goal]]
figure = "die_area_um2"
max = 38590.0
