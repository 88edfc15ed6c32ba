# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one partition
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR; the design comes from the flow's variables

set out_dir [lindex $argv 0]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)

# Flops with no scan twin stay out, so that every register can take SDFH or SDFL later
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer -none
set_layout_estimate -no_port_buffers

# ----------------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that scan, the equivalence
# check and the sign-off RTL check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(VERILOG_FILES)
link_design $::env(DESIGN_NAME)
# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
