# ----------------------------------------------------------------------------
# ilv_top_1100_socket.toml : grade 1100 top timed at 1.0 GHz
# ----------------------------------------------------------------------------
include  = "signoff/ilv_top_revb.limits.toml"
design   = "designs/ilv_top_revb.json"

# The top simulates the four lanes as RTL beside its own netlist, so every
# tool gets three times its usual time
patience = 3

[files]
synth = "build/ilv_top_1100/synth.v"
def   = "build/ilv_top_1100/final.def"
gds   = "build/ilv_top_1100/final.gds"

# ============================================================================
# Layout
# ============================================================================

# The grade's routed top on the grade lane's views, timed at the
# specification's constraints and clocks, as revision B is signed off. Run
# with --only timing (make check-socket).

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "F1"
sdc  = ["constraints/ilv_top_f1.sdc"]

[[mode]]
name = "F2"
sdc  = ["constraints/ilv_top_f2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilv_top_v2_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name   = "ilv_lane"
lef    = "build/ilv_lane_1100/views_v2/ilv_lane.lef"
gds    = "build/ilv_lane_1100/final.gds"
lib    = { slow = "build/ilv_lane_1100/views_v2/ilv_lane_SS.lib", typical = "build/ilv_lane_1100/views_v2/ilv_lane_TT.lib", fast = "build/ilv_lane_1100/views_v2/ilv_lane_FF.lib" }
report = "build/signoff/ilv_lane_1100/report.json"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["F1", "F2"]
reason = "chain inputs, driven by the tester only in shift"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["F1", "F2"]
reason = "chain outputs, read by the tester only in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.sts_locked", "u_lane*.sts_marker_miss", "u_lane*.sts_overflow"]
reason = "lane status flags, registered on the lane clock, into clk_cfg"

[[crossing]]
scheme = "other"
from   = ["u_regfile.lane_*"]
to     = ["u_lane*.cfg_*"]
reason = "lane configuration; each lane synchronizes the enable and the clock select, and copies the rest only while disabled"

[[crossing]]
scheme = "other"
from   = ["u_cfg_reset_sync.stage2"]
to     = ["u_lane*.cfg_clk_sel"]
reason = "the configuration reset holds each lane's clock select at clk_hb; the lane's clock mux synchronizes the select into both of its clocks"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane_rst_n"]
to     = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes  = ["F1", "F2"]
reason = "raw resets passed on to the lanes, which synchronize them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["F1", "F2"]
reason = "raw resets into reset synchronizers, the divider's through the clk_core one"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n", "lane_rst_n"]
modes  = ["shift"]
reason = "test_mode holds every reset synchronizer output released in shift"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned"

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
