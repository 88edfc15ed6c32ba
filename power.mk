# ----------------------------------------------------------------------------
# power.mk : power of a routed top by mode and group
# ----------------------------------------------------------------------------

.PHONY: power

ifneq ($(FLOW_DESIGN_NAME),ilv_top)
power:
	@echo "FAIL power split: $(DESIGN_CONFIG) is not a top"; exit 1
else

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
POWER_DIR       = $(CHECKS)/power_$(CHECK_TAG)
POWER_DUMPS     = $(POWER_DIR)/dumps
POWER_NETLISTS  = $(RESULTS)/6_final.v $(LANE_NETLIST)
POWER_TOP_SPEF  = $(RESULTS)/6_final.spef
POWER_LANE_SPEF = $(LANE_BUILD)/results/6_final.spef
POWER_LIBS      = $(FLOW_TC_NLDM_LIB_FILES) $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
POWER_SDCS      = F1=$(MODE_SDC_STEM)_f1.sdc F2=$(MODE_SDC_STEM)_f2.sdc shift=$(FLOW_SHIFT_HOLD_SDC)

# An ECO's testbench is its patched copy
POWER_BENCH     = $(if $(FLOW_ECO_SOURCE),$(FLOW_ECO_SOURCE),$(CURDIR))/tb
POWER_BENCH_SRC = $(POWER_BENCH)/ilv_model_pkg.sv $(POWER_BENCH)/ilv_tb.sv

# The kit's SRAM model ORs write data into the old word, so the second
# frame written into a set reads back wrong. The testbench's model replaces
# the word and is used in every run.
POWER_SRAM_MODEL = $(POWER_BENCH)/models/fakeram_256x128.sv

# Activity runs of the functional modes, as MODE:TEST
POWER_RUNS = F1:workload F2:skew_f2

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
# The functional runs start every flop at 0. The register file's write
# registers behind CTRL.clear_counters take their reset at the first clk_cfg
# edge, one clk_core edge after the core reset lets go, and in four states
# their X turns the version 2 event counters X for good, though either value
# of clear leaves the counters at 0. From X, skew_f2 then reads ALIGN_ERRORS
# as 0 on the version 2 netlist.
#
# Zero-delay runs of the routed top with the routed lanes give each mode's
# activity, and one power session a mode splits the TT power by group. A run
# that fails its testbench fails the target, and its dump is still read, so
# that the table shows what that run drew. The dumps take about 4 GB and are
# deleted once the sessions have read them.
power: $(CHECKS)/models/cells.f scripts/power_split.py scripts/power_split.tcl scripts/flat_load.tcl \
       scripts/scan_chains.py tests/ilv_scan_tb.sv $(if $(FLOW_ECO_SOURCE),$(FLOW_ECO_SOURCE)/applied)
	$(call need_files,power split,$(POWER_NETLISTS) $(POWER_TOP_SPEF) $(POWER_LANE_SPEF) $(POWER_LIBS) \
	  $(POWER_BENCH_SRC) $(POWER_SRAM_MODEL) $(FLOW_SHIFT_HOLD_SDC))
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DUMPS)
	@{ cat $<; realpath $(POWER_SRAM_MODEL) $(POWER_NETLISTS) $(POWER_BENCH_SRC); } > $(POWER_DIR)/bench.f
	@{ cat $<; realpath $(POWER_SRAM_MODEL) $(POWER_NETLISTS) tests/ilv_scan_tb.sv; } > $(POWER_DIR)/scan.f
	@dir=$(POWER_DIR); dumps=$(POWER_DUMPS); status=0; cycles=; \
	for run in $(POWER_RUNS); do \
	  mode=$${run%%:*}; test=$${run#*:}; sim=0; \
	  timeout 1200 $(call simulate_dump,$$dir/bench.f,ilv_tb,,+test=$$test +period_ns=1,$$dir/sim_$$mode.log,$$dumps/$$mode.vcd,zero) \
	    || sim=$$?; \
	  scripts/bench_result.sh "power activity $$mode test=$$test" $$dir/sim_$$mode.log $$sim || status=1; \
	done; \
	python3 scripts/scan_chains.py trace ilv_top $(POWER_NETLISTS) > $$dir/chains.txt \
	  && cycles=$$(python3 scripts/scan_chains.py cycles $$dir/chains.txt) || status=1; \
	if [ -n "$$cycles" ]; then \
	  sim=0; \
	  timeout 1200 $(call simulate_dump,$$dir/scan.f,ilv_scan_tb,SCAN_TOP,+cycles=$$cycles,$$dir/sim_shift.log,$$dumps/shift.vcd) \
	    || sim=$$?; \
	  scripts/bench_result.sh "power activity shift" $$dir/sim_shift.log $$sim || status=1; \
	  python3 scripts/scan_chains.py compare $$dir/chains.txt $$dir/sim_shift.log || status=1; \
	fi; \
	if [ -s $$dumps/F1.vcd ] && [ -s $$dumps/F2.vcd ] && [ -s $$dumps/shift.vcd ]; then \
	  PNR_EXE=$(PNR_EXE) python3 scripts/power_split.py \
	    --top-netlist $(RESULTS)/6_final.v --top-spef $(POWER_TOP_SPEF) \
	    --lane-netlist $(LANE_NETLIST) --lane-spef $(POWER_LANE_SPEF) --libs '$(POWER_LIBS)' \
	    $(addprefix --sdc ,$(POWER_SDCS)) \
	    --vcd F1=$$dumps/F1.vcd --vcd F2=$$dumps/F2.vcd --vcd shift=$$dumps/shift.vcd \
	    --work $$dir --threads 4 > $$dir/split.log 2>&1 || status=1; \
	  test ! -f $$dir/split.txt || cat $$dir/split.txt; \
	  grep -E '^(PASS|FAIL) ' $$dir/split.log \
	    || { tail -3 $$dir/split.log; echo "FAIL power split: no result, log $$dir/split.log"; status=1; }; \
	else \
	  echo "FAIL power split: an activity dump is missing"; status=1; \
	fi; \
	rm -rf $$dumps; \
	test $$status -eq 0

endif
