# ----------------------------------------------------------------------------
# netlist.mk : testbench runs on revision B's routed netlists
# ----------------------------------------------------------------------------
NETLIST_DIR    = $(CHECKS)/netlist
NETLIST_SRC    = build/ilv_top_revb/src
NETLIST_TOP    = build/ilv_top_revb/results/6_final.v
NETLIST_LANE   = build/ilv_lane_spare/results/6_final.v
NETLIST_SRAM   = $(NETLIST_SRC)/tb/models/fakeram_256x128.sv
NETLIST_BENCH  = $(NETLIST_SRC)/tb/ilv_model_pkg.sv $(NETLIST_SRC)/tb/ilv_tb.sv tests/ilv_netlist_monitor.sv
NETLIST_SEQ    = $(FLOW_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
NETLIST_INPUTS = $(NETLIST_TOP) $(NETLIST_LANE) $(NETLIST_SRAM) $(NETLIST_BENCH) $(NETLIST_SEQ)

.PHONY: check-netlist check-netlist-sdf netlist-violation-table

# ----------------------------------------------------------------------------
# Start state and verdict
# ----------------------------------------------------------------------------
# clk_cfg is stopped while both resets are asserted, so the register file's
# flops, whose reset is synchronous, stay unknown until the first clk_cfg
# edge after the release. The counters leave reset one clk_core edge before
# that edge, and their gates turn the unknown clear into an unknown count,
# where silicon keeps 0 either way. These flops are given a power-up value
# at 10 ns, inside the reset.
NETLIST_START_TIME = 10
NETLIST_START_CELLS = ^\\u_regfile\.

# $(call netlist_start,VALUE,OUTPUT)
netlist_start = python3 scripts/netlist_start_state.py $(NETLIST_SEQ) $(NETLIST_START_TIME) $(1) \
                '$(NETLIST_START_CELLS)' $(2) ilv_tb.dut=$(NETLIST_TOP)

# $(call netlist_verdict,NAME,LOG,STATUS): the testbench's verdict, and no
# unknown fec_data or RDATA bit seen by the monitor
define netlist_verdict
	scripts/bench_result.sh "$(1)" $(2) $(3) 'start state' || failed=1; \
	if ! grep -q 'netlist monitor: [0-9]* beats' $(2); then \
	  echo "FAIL $(1): no line of the netlist monitor"; failed=1; \
	elif grep -qE 'netlist monitor: (fec_data|RDATA) .*unknown' $(2); then \
	  echo "FAIL $(1): $$(grep -cE 'netlist monitor: (fec_data|RDATA) .*unknown' $(2)) reports of unknown bits"; failed=1; \
	else echo "    $$(grep 'netlist monitor: [0-9]* beats' $(2) | tail -1 | sed 's/^.*monitor: //')"; fi
endef

# ----------------------------------------------------------------------------
# Zero delay
# ----------------------------------------------------------------------------
# Zero-delay but for the 10 ps that the check models give flop outputs. The
# SRAM is the testbench's own model, as in the RTL runs, because the kit's
# model ORs a write into the old word. Runs workload (F1) and skew_f2 (F2)
# must pass, and workload with other power-up values too. Workload without
# the start state must fail on FRAME_COUNT, and with the kit's SRAM model on
# unknown fec_data.
NETLIST_ZERO_DIR = $(NETLIST_DIR)/zero_delay
NETLIST_ZERO_RUNS = workload:0 workload:1 workload:random:1 skew_f2:0

check-netlist: $(CHECKS)/models/cells.f
	$(call need_files,netlist runs,$(NETLIST_INPUTS))
	@rm -rf $(NETLIST_ZERO_DIR)
	@mkdir -p $(NETLIST_ZERO_DIR)
	@realpath $(NETLIST_LANE) $(NETLIST_TOP) $(NETLIST_BENCH) > $(NETLIST_ZERO_DIR)/design.f
	@failed=0; \
	for run in $(NETLIST_ZERO_RUNS); do \
	  test=$${run%%:*}; value=$${run#*:}; name=$$test-$$(echo $$value | tr : _); \
	  $(call netlist_start,$$value,$(NETLIST_ZERO_DIR)/start_$$name.sv) > /dev/null || exit 1; \
	  { cat $<; realpath $(NETLIST_SRAM); cat $(NETLIST_ZERO_DIR)/design.f; \
	    echo $(abspath $(NETLIST_ZERO_DIR))/start_$$name.sv; } > $(NETLIST_ZERO_DIR)/$$name.f; \
	  status=0; timeout 900 $(call simulate,$(NETLIST_ZERO_DIR)/$$name.f,ilv_tb,,+test=$$test +period_ns=1, \
	    $(NETLIST_ZERO_DIR)/$$name.log,final) || status=$$?; \
	  $(call netlist_verdict,netlist $$test at zero delay$(comma) start value $$value,$(NETLIST_ZERO_DIR)/$$name.log,$$status); \
	done; \
	{ cat $<; realpath $(NETLIST_SRAM); cat $(NETLIST_ZERO_DIR)/design.f; } > $(NETLIST_ZERO_DIR)/unknown_start.f; \
	status=0; timeout 900 $(call simulate,$(NETLIST_ZERO_DIR)/unknown_start.f,ilv_tb,,+test=workload +period_ns=1, \
	  $(NETLIST_ZERO_DIR)/unknown_start.log,final) || status=$$?; \
	log=$(NETLIST_ZERO_DIR)/unknown_start.log; \
	if [ $$status -eq 0 ] && grep -q 'BENCH FAIL [0-9.]* ns: read 0x020 FRAME_COUNT' $$log && \
	   grep -qE 'netlist monitor: RDATA .*unknown' $$log; then \
	  echo "PASS netlist workload without the start state fails: $$(grep -m1 'FRAME_COUNT' $$log | sed 's/^BENCH FAIL //')"; \
	else echo "FAIL netlist workload without the start state: no FRAME_COUNT failure with unknown RDATA"; failed=1; fi; \
	$(call netlist_start,0,$(NETLIST_ZERO_DIR)/start_kit.sv) > /dev/null || exit 1; \
	{ cat $<; echo $(FLOW_PLATFORM_DIR)/verilog/fakeram_256x128.v; cat $(NETLIST_ZERO_DIR)/design.f; \
	  echo $(abspath $(NETLIST_ZERO_DIR))/start_kit.sv; } > $(NETLIST_ZERO_DIR)/kit_sram.f; \
	status=0; timeout 900 $(call simulate,$(NETLIST_ZERO_DIR)/kit_sram.f,ilv_tb,,+test=workload +period_ns=1, \
	  $(NETLIST_ZERO_DIR)/kit_sram.log,final) || status=$$?; \
	log=$(NETLIST_ZERO_DIR)/kit_sram.log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL [0-9]* errors' $$log && grep -q 'netlist monitor: fec_data unknown' $$log; then \
	  echo "PASS netlist workload with the kit's SRAM model fails: fec_data unknown from $$(grep -m1 'fec_data unknown' $$log | cut -d' ' -f1-2)"; \
	else echo "FAIL netlist workload with the kit's SRAM model: no unknown fec_data seen"; failed=1; fi; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Cell and wire delays
# ----------------------------------------------------------------------------
# check-netlist-sdf-MODE-CORNER (f1 or f2, ss or ff): workload in F1 and
# skew_f2 in F2, whose lanes run on clk_lb, with the SDF that the router's
# timer writes for each level under that mode's constraints, at max values
# for SS and min values for FF. The top's wires into lane pins are added to
# the lanes' own wires from those pins, since they cannot act on a lane pin.
# The cells are the kit's models without the 10 ps of the check models.
NETLIST_SDF_MODES   = f1 f2
NETLIST_SDF_CORNERS = ss ff
NETLIST_SDF_TARGETS = $(foreach mode,$(NETLIST_SDF_MODES),$(foreach corner,$(NETLIST_SDF_CORNERS), \
                        check-netlist-sdf-$(mode)-$(corner)))
NETLIST_TEST_f1     = workload
NETLIST_TEST_f2     = skew_f2
NETLIST_DELAYS_ss   = max
NETLIST_DELAYS_ff   = min
NETLIST_CELLS_ss    = $(filter-out %/fakeram_256x128.lib %/ilv_lane_SS.lib,$(FLOW_SLOW_LIB_FILES))
NETLIST_CELLS_ff    = $(filter-out %/fakeram_256x128.lib %/ilv_lane_FF.lib,$(FLOW_FAST_LIB_FILES))
NETLIST_VIEWS       = build/ilv_lane_spare/views_v2
NETLIST_TOP_DB      = build/ilv_top_revb/results/6_final
NETLIST_LANE_DB     = build/ilv_lane_spare/results/6_final
NETLIST_SDF_INPUTS  = $(NETLIST_INPUTS) $(addprefix $(NETLIST_TOP_DB).,odb spef) \
                      $(addprefix $(NETLIST_LANE_DB).,odb spef) $(NETLIST_VIEWS)/ilv_lane_SS.lib \
                      $(NETLIST_VIEWS)/ilv_lane_FF.lib

# Mode, corner and folder of the target being made
NETLIST_MODE      = $(firstword $(subst -, ,$*))
NETLIST_CORNER    = $(lastword $(subst -, ,$*))
NETLIST_SDF_DIR   = $(NETLIST_DIR)/sdf_$*
NETLIST_SDF_LIBS  = $(NETLIST_CELLS_$(NETLIST_CORNER)) $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(abspath $(NETLIST_VIEWS))/ilv_lane_$(subst s,S,$(subst f,F,$(NETLIST_CORNER))).lib
NETLIST_SCOPES    = ilv_tb.dut=$(abspath $(NETLIST_SDF_DIR))/top.sdf \
                    $(foreach lane,0 1 2 3,ilv_tb.dut.u_lane$(lane)=$(abspath $(NETLIST_SDF_DIR))/lane$(lane).sdf)
NETLIST_SDF_SIM   = $(call simulate_sdf,$(NETLIST_SDF_DIR)/files.f,ilv_tb,,+test=$(NETLIST_TEST_$(NETLIST_MODE)) \
                      +period_ns=1,$(NETLIST_SDF_DIR)/sim.log,$(NETLIST_SCOPES),$(NETLIST_DELAYS_$(NETLIST_CORNER)), \
                      $(NETLIST_SDF_DIR)/violations.tsv,ports)

# The four runs, then their violations against the table in runs/, then
# the checks on faulty inputs: a count of SDF files one too high, a lane
# without its wires from clk_hb, and causes without the scan-in rule
NETLIST_RECORD = runs/netlist_violations.rst

check-netlist-sdf:
	@rm -rf $(NETLIST_DIR)/sdf_* $(NETLIST_DIR)/violations.rst
	@failed=0; \
	for target in $(NETLIST_SDF_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory netlist-violation-table NETLIST_TABLE=$(NETLIST_DIR)/violations.rst \
	  || failed=$$((failed + 1)); \
	if [ -f $(NETLIST_DIR)/violations.rst ] && ! cmp -s $(NETLIST_DIR)/violations.rst $(NETLIST_RECORD); then \
	  echo "FAIL violation table: $(NETLIST_RECORD) differs from this run's (make netlist-violation-table)"; \
	  failed=$$((failed + 1)); fi; \
	dir=$(NETLIST_DIR)/sdf_f1-ff; \
	if [ ! -f $$dir/sim.log ]; then echo "FAIL annotation summary: no run in $$dir"; failed=$$((failed + 1)); \
	elif { $(call simulate_sdf_result,$$dir/sim.log,6,/dev/null); } > /dev/null; then \
	  echo "FAIL annotation summary: 6 SDF files expected of a run with 5 passed"; failed=$$((failed + 1)); \
	else echo "PASS annotation summary: 6 SDF files expected of a run with 5 fails"; fi; \
	if [ -f $$dir/lane_full.sdf ]; then \
	  mkdir -p $(NETLIST_DIR)/bad_lane_wires; \
	  grep -v '^ *(INTERCONNECT clk_hb ' $$dir/lane_full.sdf > $(NETLIST_DIR)/bad_lane_wires/lane_full.sdf; \
	  if python3 scripts/netlist_sdf_lanes.py $$dir/top_full.sdf $(NETLIST_DIR)/bad_lane_wires/lane_full.sdf \
	       $(NETLIST_DIR)/bad_lane_wires > $(NETLIST_DIR)/bad_lane_wires/lane_wires.txt; then \
	    echo "FAIL lane wires: a lane without its wires from clk_hb passed"; failed=$$((failed + 1)); \
	  else echo "PASS lane wires: a lane without its wires from clk_hb fails: $$(tail -1 $(NETLIST_DIR)/bad_lane_wires/lane_wires.txt)"; fi; \
	else echo "FAIL lane wires: no SDF in $$dir to make a faulty lane from"; failed=$$((failed + 1)); fi; \
	grep -v '^scan-in ' $(NETLIST_CAUSES) > $(NETLIST_DIR)/causes_without_scan_in.txt; \
	$(MAKE) --no-print-directory netlist-violation-table NETLIST_CAUSES=$(NETLIST_DIR)/causes_without_scan_in.txt \
	  NETLIST_TABLE=$(NETLIST_DIR)/violations_without_scan_in.rst > $(NETLIST_DIR)/violations_without_scan_in.txt 2>&1; \
	if grep -q '^FAIL violation table: [1-9][0-9]* violations match no rule' $(NETLIST_DIR)/violations_without_scan_in.txt; then \
	  echo "PASS violation table: causes without the scan-in rule fail: $$(grep -m1 '^FAIL' $(NETLIST_DIR)/violations_without_scan_in.txt)"; \
	else echo "FAIL violation table: causes without the scan-in rule did not fail on untraced violations"; failed=$$((failed + 1)); fi; \
	echo "netlist with SDF: $$failed failing"; test $$failed -eq 0

$(NETLIST_SDF_TARGETS): check-netlist-sdf-%:
	$(call need_files,netlist with SDF,$(NETLIST_SDF_INPUTS))
	@$(if $(and $(value simulate_sdf),$(value simulate_sdf_result)),true, \
	  echo "FAIL netlist with SDF: the simulator has no simulate_sdf rule"; exit 1)
	@rm -rf $(NETLIST_SDF_DIR)
	@mkdir -p $(NETLIST_SDF_DIR)

# SDF of both levels
	@CORNER_LIB_FILES='$(NETLIST_SDF_LIBS)' STAGE_DB=$(NETLIST_TOP_DB).odb SPEF=$(NETLIST_TOP_DB).spef \
	  MODE_SDC=constraints/ilv_top_$(NETLIST_MODE).sdc SDF_FILE=$(NETLIST_SDF_DIR)/top_full.sdf \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/netlist_sdf.tcl > $(NETLIST_SDF_DIR)/top_sdf.log 2>&1 \
	  || { tail -5 $(NETLIST_SDF_DIR)/top_sdf.log; echo "FAIL netlist $* with SDF: no SDF of the top"; exit 1; }
	@CORNER_LIB_FILES='$(NETLIST_CELLS_$(NETLIST_CORNER))' STAGE_DB=$(NETLIST_LANE_DB).odb SPEF=$(NETLIST_LANE_DB).spef \
	  MODE_SDC=constraints/ilv_lane_$(NETLIST_MODE).sdc SDF_FILE=$(NETLIST_SDF_DIR)/lane_full.sdf \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/netlist_sdf.tcl > $(NETLIST_SDF_DIR)/lane_sdf.log 2>&1 \
	  || { tail -5 $(NETLIST_SDF_DIR)/lane_sdf.log; echo "FAIL netlist $* with SDF: no SDF of the lane"; exit 1; }
	@python3 scripts/netlist_sdf_lanes.py $(NETLIST_SDF_DIR)/top_full.sdf $(NETLIST_SDF_DIR)/lane_full.sdf \
	  $(NETLIST_SDF_DIR) > $(NETLIST_SDF_DIR)/lane_wires.txt \
	  || { cat $(NETLIST_SDF_DIR)/lane_wires.txt; echo "FAIL netlist $* with SDF: lane wires not moved"; exit 1; }
	@sed 's/^/    /' $(NETLIST_SDF_DIR)/lane_wires.txt

# Kit models with their specify blocks
	@scripts/cell_models.sh $(FLOW_PLATFORM_DIR)/verilog/stdcell $(NETLIST_SDF_DIR)/models
	@sed -i 's/buf #0.01 (/buf (/' $(NETLIST_SDF_DIR)/models/*.v
	@! grep -l '#0.01' $(NETLIST_SDF_DIR)/models/*.v \
	  || { echo "FAIL netlist with SDF: flop delay left in the models"; exit 1; }
	@$(call netlist_start,0,$(NETLIST_SDF_DIR)/start.sv) > /dev/null
	@{ cat $(NETLIST_SDF_DIR)/models/cells.f; realpath $(NETLIST_SRAM) $(NETLIST_LANE) $(NETLIST_TOP) $(NETLIST_BENCH) \
	   $(NETLIST_SDF_DIR)/start.sv; } > $(NETLIST_SDF_DIR)/files.f

# Run
	@status=0; timeout 1800 $(NETLIST_SDF_SIM) || status=$$?; \
	failed=0; \
	{ $(call simulate_sdf_result,$(NETLIST_SDF_DIR)/sim.log,5,$(NETLIST_SDF_DIR)/bench.log); } \
	  || { echo "FAIL netlist $* with SDF: SDF not annotated in full, or no timing check report"; failed=1; }; \
	test -f $(NETLIST_SDF_DIR)/violations.tsv || { echo "FAIL netlist $* with SDF: no list of violations"; failed=1; }; \
	$(call netlist_verdict,netlist $* with SDF ($(NETLIST_TEST_$(NETLIST_MODE))),$(NETLIST_SDF_DIR)/bench.log,$$status); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Timing check violations
# ----------------------------------------------------------------------------
# Every violation of the four runs is named by instance. Those on the first
# stage of a synchronizer fall under one rule, and every other one must have
# its cause in tests/netlist_violation_causes.txt. With NETLIST_TABLE unset,
# the table is written into runs/ for the record.
NETLIST_TABLE  ?= $(NETLIST_RECORD)
NETLIST_CAUSES ?= tests/netlist_violation_causes.txt

netlist-violation-table:
	$(call need_files,violation table,$(NETLIST_CAUSES) \
	  $(foreach target,$(NETLIST_SDF_TARGETS),$(NETLIST_DIR)/sdf_$(target:check-netlist-sdf-%=%)/violations.tsv))
	@python3 scripts/netlist_violations.py $(NETLIST_CAUSES) $(NETLIST_TABLE) \
	  $(foreach target,$(NETLIST_SDF_TARGETS),$(target:check-netlist-sdf-%=%)=$(NETLIST_DIR)/sdf_$(target:check-netlist-sdf-%=%))
