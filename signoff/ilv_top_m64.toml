# ----------------------------------------------------------------------------
# ilv_top_m64.toml : sign-off of the memory derivative M64
# ----------------------------------------------------------------------------
include  = "signoff/ilv_top_m64.limits.toml"
design   = "designs/ilv_top_m64.json"

# The top simulates the four lanes as RTL beside its own netlist, so every
# tool gets three times its usual time
patience = 3

[files]
synth = "build/ilv_top_m64/synth.v"
def   = "build/ilv_top_m64/final.def"
gds   = "build/ilv_top_m64/final.gds"

# ============================================================================
# Frozen
# ============================================================================

[frozen]
start  = "build/ilv_top_revb/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a derivative M64 part takes the place of revision B, with the same outline, ports, pin positions and pin order"

# ============================================================================
# Goals
# ============================================================================

# Against revision B (2,111.5 um2, 90.80 mW, +169.0 ps at SS), with eight
# more macros' pins buffered, and revision B's power with a second set of
# its SRAMs at their Liberty power and the assumed 5 mW each, times 1.02
[[goal]]
figure = "cell_area_um2"
max    = 2150.0

[[goal]]
figure = "power_mw"
max    = 156.64

[[goal]]
figure = "setup_slack_F1_SS_ns"
min    = 0.150

[[goal]]
figure = "setup_slack_F2_SS_ns"
min    = 0.150

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "F1"
sdc  = ["constraints/ilv_top_m64_f1.sdc"]

[[mode]]
name = "F2"
sdc  = ["constraints/ilv_top_m64_f2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilv_top_m64_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

# Not placed here: the sources keep the 256x128 wrapper beside the new one,
# and revision B's routed top, the frozen table's start, places it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name   = "ilv_lane"
lef    = "build/ilv_lane_spare/views_v2/ilv_lane.lef"
gds    = "build/ilv_lane_spare/final.gds"
lib    = { slow = "build/ilv_lane_spare/views_v2/ilv_lane_SS.lib", typical = "build/ilv_lane_spare/views_v2/ilv_lane_TT.lib", fast = "build/ilv_lane_spare/views_v2/ilv_lane_FF.lib" }
report = "build/signoff/ilv_lane_spare/report.json"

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
