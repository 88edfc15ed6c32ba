# ----------------------------------------------------------------------------
# ilv_top_m64_shift.sdc : derivative M64, sign-off mode scan shift
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The clk_cfg test mux passes scan_clk on to cfg_clk_o, which stays a
# forwarded clock and is not timed as data
create_generated_clock -name cfg_clk_o -divide_by 1 \
  -source [get_ports scan_clk] [get_ports cfg_clk_o]

set_clock_uncertainty -setup 30 [get_clocks {scan_clk cfg_clk_o}]
set_clock_uncertainty -hold  10 [get_clocks {scan_clk cfg_clk_o}]

# ============================================================================
# Mode
# ============================================================================

# Every test mux selects scan_clk, reset synchronizers held released
set_case_analysis 1 [get_ports test_mode]

# Scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports, scan_clk
# ============================================================================

set scan_clock [at_mean_arrival scan_clk]
set inputs     [get_ports {dm*_valid dm*_count[*] dm*_data[*]
                           s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                           s_axi_rready scan_in[*]}]
set outputs    [get_ports {fec_valid fec_first fec_last fec_data[*]
                           s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                           s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
                           cfg_irq scan_out[*]}]

set_input_delay  {*}$scan_clock -min    0 $inputs
set_input_delay  {*}$scan_clock -max 4000 $inputs
set_output_delay {*}$scan_clock -min    0 $outputs
set_output_delay {*}$scan_clock -max 4000 $outputs

# ============================================================================
# Resets
# ============================================================================

# Raw resets reach only the reset synchronizers, whose outputs test_mode holds
# released. The input delay only gives the bound a start.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n cfg_rst_n lane_rst_n[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n lane_rst_n[*]}]
# Asynchronous inputs, so no hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n lane_rst_n[*]}]

# The lanes release their own resets through synchronizers
set_max_delay 1000 -ignore_clock_latency -through [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]
# Asynchronous lane inputs, so no hold check
set_false_path -hold -through [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]

# ============================================================================
# Lane configuration
# ============================================================================

# The lanes' views carry the hold check of every configuration pin against
# the lane clock that captures it. In test mode every register runs on
# scan_clk, so a capture cycle is timed there like any other path, in place
# of the fixed 100 ps that stood in for it while the views had no such check.
