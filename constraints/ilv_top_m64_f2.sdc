# ----------------------------------------------------------------------------
# ilv_top_m64_f2.sdc : derivative M64, sign-off mode F2
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divide-by-two flop feeds its test mux, and the clock is defined on the
# mux output because a generated clock on the flop's own output stops the
# tree builder
create_generated_clock -name clk_cfg -divide_by 2 \
  -source [get_ports clk_core] [get_pins u_cfg_test_mux.u_mux/Y]

# Forwarded to the AXI master
create_generated_clock -name cfg_clk_o -divide_by 1 \
  -source [get_pins u_cfg_test_mux.u_mux/Y] [get_ports cfg_clk_o]

create_clock -name clk_lb -period 1333 [get_ports clk_lb]

# clk_hb keeps running in F2 and clocks the lane muxes' own clk_hb flops
create_clock -name clk_hb -period 1111 [get_ports clk_hb]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg cfg_clk_o clk_hb}]
set_clock_uncertainty -setup 40 [get_clocks clk_lb]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_cfg cfg_clk_o clk_hb clk_lb}]

# ============================================================================
# Mode
# ============================================================================

# Functional clocks at every root, reset synchronizers active
set_case_analysis 0 [get_ports test_mode]

# Scan flops capture and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# F2 holds every lane's clock mux on clk_lb. The lane views cannot carry the
# mux state, so their clk_hb arcs are cut here.
set_disable_timing -from clk_hb [get_cells u_lane*]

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
# North: demapper beats, clk_lb
# ============================================================================

set lane_clock [at_mean_arrival clk_lb]
set dm_inputs  [get_ports {dm*_valid dm*_count[*] dm*_data[*]}]

set_input_delay {*}$lane_clock -min  50.0 $dm_inputs
set_input_delay {*}$lane_clock -max 533.3 $dm_inputs

# ============================================================================
# South: decoder output, clk_core
# ============================================================================

set core_clock  [at_mean_arrival clk_core]
set fec_outputs [get_ports {fec_valid fec_first fec_last fec_data[*]}]

set_output_delay {*}$core_clock -min -30 $fec_outputs
set_output_delay {*}$core_clock -max 500 $fec_outputs

# ============================================================================
# East: AXI4-Lite slave and interrupt, forwarded clk_cfg
# ============================================================================

# The AXI master is clocked by cfg_clk_o, so the east budgets count from that
# clock's edge at its own port
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
                            cfg_irq}]

set_input_delay  -clock cfg_clk_o -min    0 $axi_inputs
set_input_delay  -clock cfg_clk_o -max 1100 $axi_inputs
set_output_delay -clock cfg_clk_o -min    0 $axi_outputs
set_output_delay -clock cfg_clk_o -max 1100 $axi_outputs

# ============================================================================
# Resets
# ============================================================================

# Raw resets assert at any time and are released through synchronizers. The
# input delay only gives the bound a start.
set_input_delay -clock clk_core 0 [get_ports {core_rst_n cfg_rst_n lane_rst_n[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n lane_rst_n[*]}]
# Asynchronous inputs, so no hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n lane_rst_n[*]}]

# The lanes release their own resets through synchronizers
set_max_delay 1000 -ignore_clock_latency -through [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]
# Asynchronous lane inputs, so no hold check
set_false_path -hold -through [get_pins {u_lane*/lane_rst_n u_lane*/core_rst_n}]

# ============================================================================
# Scan ports
# ============================================================================

# The tester holds scan_in steady outside shift, so it is only bounded here
set_input_delay -clock clk_core 0 [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# Static in F2, so no hold check
set_false_path -hold -from [get_ports scan_in*]

# scan_out is read by the tester only in shift, so it is only bounded here
set_output_delay -clock clk_core 0 [get_ports scan_out*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# Not sampled in F2, so no hold check
set_false_path -hold -to [get_ports scan_out*]

# The lane chains run straight between the scan ports and the lanes
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_lane*/scan_in*]
# Static in F2, so no hold check
set_false_path -hold -through [get_pins u_lane*/scan_in*]

# Lane chain outputs, read by the tester only in shift
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_lane*/scan_out*]
# Not sampled in F2, so no hold check
set_false_path -hold -through [get_pins u_lane*/scan_out*]

# ============================================================================
# Clock crossings
# ============================================================================

# Lane configuration from the register file. The lanes synchronize the
# enable and copy the rest only while disabled.
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_lane*/cfg_*]
# Asynchronous to the lane clocks, so no hold check
set_false_path -hold -through [get_pins u_lane*/cfg_*]

# Lane status flags into their synchronizers on clk_cfg
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_lane*/sts_*] -to [get_clocks clk_cfg]
# Asynchronous to clk_cfg, so no hold check
set_false_path -hold -through [get_pins u_lane*/sts_*] -to [get_clocks clk_cfg]
