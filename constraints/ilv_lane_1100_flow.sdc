# ----------------------------------------------------------------------------
# ilv_lane_1100_flow.sdc : lane, grade 1100, all modes merged for implementation
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period  909.1 [get_ports clk_core]
create_clock -name clk_hb   -period 1010.1 [get_ports clk_hb]
create_clock -name clk_lb   -period 1212.1 [get_ports clk_lb]

# The mux output carries clk_hb or clk_lb, so every lane register is timed
# with both. Each source is followed past its own gate by a generated clock,
# one per pin, because two generated clocks on the OR output stop the tree
# builder.
create_generated_clock -name clk_hb_lane -combinational \
  -source [get_ports clk_hb] [get_pins u_clock_mux.u_hb_gate.u_icg/GCLK]
# Same for the clk_lb branch
create_generated_clock -name clk_lb_lane -combinational \
  -source [get_ports clk_lb] [get_pins u_clock_mux.u_lb_gate.u_icg/GCLK]

# The two branch gates are never open together, so no path runs between them
set_clock_groups -physically_exclusive -group clk_hb_lane -group clk_lb_lane

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_hb clk_hb_lane}]
set_clock_uncertainty -setup 40 [get_clocks {clk_lb clk_lb_lane}]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ============================================================================
# North: demapper beat, either lane clock
# ============================================================================

set dm_inputs  [get_ports {dm_valid dm_count[*] dm_data[*]}]

# The window counts from the edge at the top's port. Here it is shifted by
# the lane clock's insertion delay from the top's lane clock pins to the
# lane registers (150 ps at least, 450 ps at most, held by the top's clock
# check), and the top adds up to 50 ps of wire. The falling
# edge capture flops sample the middle of the window.
set lane_clock [at_mean_arrival clk_hb_lane]
set_input_delay {*}$lane_clock -min -400.0 $dm_inputs
set_input_delay {*}$lane_clock -max  304.0 $dm_inputs

set lane_clock [at_mean_arrival clk_lb_lane]
set_input_delay {*}$lane_clock -min -400.0 -add_delay $dm_inputs
set_input_delay {*}$lane_clock -max  384.8 -add_delay $dm_inputs

# ============================================================================
# South: row interface, clk_core
# ============================================================================

set core_clock  [at_mean_arrival clk_core]
set row_outputs [get_ports {row_valid row_first row_data[*]}]

set_output_delay {*}$core_clock -min   0 $row_outputs
set_output_delay {*}$core_clock -max 727.3 $row_outputs
set_input_delay  {*}$core_clock -min   0 [get_ports row_pop]
set_input_delay  {*}$core_clock -max 545.5 [get_ports row_pop]

# ============================================================================
# South: configuration, clk_cfg
# ============================================================================

# Register file outputs, launched on clk_cfg edges, which fall on clk_core
# edges. The enable is synchronized and the rest is copied only while the lane
# is disabled, so their delay is only bounded.
set_input_delay -clock clk_core 0 [get_ports cfg_*]
set_max_delay 909.1 -ignore_clock_latency -from [get_ports cfg_*]
# Asynchronous inputs, so no hold check
set_false_path -hold -from [get_ports cfg_*]

# ============================================================================
# Resets, status, scan ports and test controls
# ============================================================================

# Raw resets assert at any time and are released through synchronizers, and
# the tester holds scan_in steady while the functional clocks run, so these
# inputs are only bounded. The input delay gives the bound a start.
set static_inputs [get_ports {lane_rst_n core_rst_n scan_in*}]
set_input_delay -clock clk_core 0 $static_inputs
set_max_delay 909.1 -ignore_clock_latency -from $static_inputs
# Asynchronous or held while the functional clocks run, so no hold check
set_false_path -hold -from $static_inputs

# Status flags go to synchronizers on clk_cfg in the top, and the tester reads
# scan_out only in shift, so these outputs are only bounded. The output delay
# gives the bound an end.
set static_outputs [get_ports {sts_* scan_out*}]
set_output_delay -clock clk_core 0 $static_outputs
set_max_delay 909.1 -ignore_clock_latency -to $static_outputs
# Asynchronous or unread while the functional clocks run, so no hold check
set_false_path -hold -to $static_outputs

# test_mode and scan_en are left free here, so that shift paths get hold
# repair, and change only between tester cycles. The bound sizes their trees.
set_input_delay -clock clk_core 0 [get_ports {test_mode scan_en}]
set_max_delay 909.1 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
# Static during a tester cycle, so no hold check
set_false_path -hold -from [get_ports {test_mode scan_en}]

# ============================================================================
# Clock crossings
# ============================================================================

# Row FIFO, lane clock to clk_core: Gray write pointer, entry words read once
# that pointer has crossed, and the write-side reset release. One clk_core
# period bounds the skew between them.
set_max_delay 909.1 -ignore_clock_latency -from [get_clocks {clk_hb_lane clk_lb_lane}] -to [get_clocks clk_core]
# Asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks {clk_hb_lane clk_lb_lane}] -to [get_clocks clk_core]

# Row FIFO, clk_core to lane clock: Gray read pointer into its synchronizer
set_max_delay 909.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_hb_lane clk_lb_lane}]
# Asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_hb_lane clk_lb_lane}]

# Clock mux: each branch enable into the other branch's select synchronizer
set_max_delay 909.1 -ignore_clock_latency -from [get_clocks clk_hb] -to [get_clocks clk_lb]
# Asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks clk_hb] -to [get_clocks clk_lb]

# Clock mux: each branch enable into the other branch's select synchronizer
set_max_delay 909.1 -ignore_clock_latency -from [get_clocks clk_lb] -to [get_clocks clk_hb]
# Asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks clk_lb] -to [get_clocks clk_hb]
