# ----------------------------------------------------------------------------
# ilv_lane_1100.toml : sign-off of the lane of speed grade 1100
# ----------------------------------------------------------------------------
include = "signoff/ilv_lane_1100.limits.toml"
design  = "designs/ilv_lane_1100.json"

[files]
synth = "build/ilv_lane_1100/synth.v"
def   = "build/ilv_lane_1100/final.def"
gds   = "build/ilv_lane_1100/final.gds"

# ============================================================================
# Frozen
# ============================================================================

[frozen]
start  = "build/ilv_lane_spare/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a lane of the grade drops into the slots of the spare lane, with the same outline, ports, pin positions and pin order"

# ============================================================================
# Goals
# ============================================================================

# Against the spare lane (2,355.4 um2, +4.2 ps hold at FF in F1 and F2,
# +3.5 ps in shift): 5% more area, and the power of the unchanged spare lane
# at the grade's clocks and activity (5.615 mW, make gap-1100) times 1.02
[[goal]]
figure = "cell_area_um2"
max    = 2473.0

[[goal]]
figure = "power_mw"
max    = 5.73

[[goal]]
figure = "hold_slack_F1_FF_ns"
min    = 0.0042

[[goal]]
figure = "hold_slack_F2_FF_ns"
min    = 0.0042

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0035

# The lane is tested where it stands, in the top's bench, whose SRAM wrapper
# holds the kit's memory
[[macro]]
name = "fakeram_256x128"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "F1"
sdc  = ["constraints/ilv_lane_1100_f1.sdc"]

[[mode]]
name = "F2"
sdc  = ["constraints/ilv_lane_1100_f2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilv_lane_1100_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# North: the top's demapper window, 50 ps to 40% of the lane period after the
# port's edge, less 150 to 450 ps of lane clock insertion, plus 50 ps of wire
[[timing.port]]
name     = ["dm*"]
modes    = ["F1"]
input_ns = [-0.4, 0.304]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["dm*"]
modes    = ["F2"]
input_ns = [-0.4, 0.3848]
driver   = "BUFx4_ASAP7_75t_R"

# South: rows leave R0 within 20% of the core period, row_pop has the last
# 40% of it
[[timing.port]]
name      = ["row_valid", "row_first", "row_data*"]
modes     = ["F1", "F2"]
output_ns = [0.0, 0.7273]
load_ff   = 10

[[timing.port]]
name     = ["row_pop"]
modes    = ["F1", "F2"]
input_ns = [0.0, 0.5455]
driver   = "BUFx4_ASAP7_75t_R"

# Scan shift from the top's test muxes
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["F1", "F2"]
reason = "chain outputs, read by the tester only in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray"]
reason = "Gray-coded FIFO write pointer into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray"]
reason = "Gray-coded FIFO read pointer into the lane clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry*"]
reason = "FIFO words, read on clk_core only after their write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_enable"]
reason = "lane enable from the register file on clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["cfg_format", "cfg_scale", "cfg_sat", "cfg_marker", "cfg_tolerance"]
reason = "configuration from the register file, copied only while the synchronized enable is 0"

[[crossing]]
scheme   = "synchroniser"
from     = ["cfg_clk_sel"]
gated_by = ["u_clock_mux.hb_select_stage2", "u_clock_mux.lb_select_stage2"]
reason   = "clock select from the register file into both select synchronizers of the clock mux"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.hb_select_stage2", "u_clock_mux.lb_select_stage2"]
gated_by = ["cfg_clk_sel"]
reason   = "each branch enable of the clock mux into the other branch's select synchronizer, gated by the select"

[[crossing]]
scheme = "other"
from   = ["u_lock_fsm.locked", "u_lock_fsm.marker_miss", "u_packer.overflow", "u_front_reset_sync.stage2"]
to     = ["sts_locked", "sts_marker_miss", "sts_overflow"]
reason = "registered status flags, held low by the front-end reset, synchronized on clk_cfg in the top"

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_reset_sync.stage2"]
reason = "FIFO write-side reset into clk_core, where it joins the synchronized core reset"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "core_rst_n"]
modes  = ["F1", "F2"]
reason = "raw resets into reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["lane_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "test_mode holds every reset synchronizer output released in shift"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock domain"
