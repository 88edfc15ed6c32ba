# ----------------------------------------------------------------------------
# netlist.mk : testbench runs on the routed netlists of a top
# ----------------------------------------------------------------------------
# Revision B's top by default. Another top on the spare lane is run with
# NETLIST_BUILD, NETLIST_TOP_SDC and NETLIST_SIGNOFF set to its own.
NETLIST_DIR     = $(CHECKS)/netlist
NETLIST_BUILD   = build/ilv_top_revb
NETLIST_TOP_SDC = constraints/ilv_top
NETLIST_SIGNOFF = build/signoff/ilv_top_revb
NETLIST_SRC     = $(NETLIST_BUILD)/src
NETLIST_TOP     = $(NETLIST_BUILD)/results/6_final.v
NETLIST_LANE    = build/ilv_lane_spare/results/6_final.v
NETLIST_BENCH   = $(NETLIST_SRC)/tb/ilv_model_pkg.sv $(NETLIST_SRC)/tb/ilv_tb.sv tests/ilv_netlist_monitor.sv
NETLIST_SEQ     = $(FLOW_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# SRAM macros that the top's netlist places (fakeram_256x128, or
# fakeram_256x64 on the memory derivative), each with the testbench's model
# and the kit's model and Liberty of that name
NETLIST_SRAM_CELLS  = $(sort $(shell grep -owE 'fakeram_[0-9]+x[0-9]+' $(NETLIST_TOP) 2>/dev/null))
NETLIST_SRAM_MODELS = $(NETLIST_SRC)/tb/models
NETLIST_SRAM        = $(foreach cell,$(NETLIST_SRAM_CELLS),$(NETLIST_SRAM_MODELS)/$(cell).sv)
NETLIST_KIT_SRAM    = $(foreach cell,$(NETLIST_SRAM_CELLS),$(FLOW_PLATFORM_DIR)/verilog/$(cell).v)
NETLIST_SRAM_LIBS   = $(foreach cell,$(NETLIST_SRAM_CELLS),$(FLOW_PLATFORM_DIR)/lib/NLDM/$(cell).lib)

NETLIST_INPUTS = $(NETLIST_TOP) $(NETLIST_LANE) $(NETLIST_SRAM) $(NETLIST_BENCH) $(NETLIST_SEQ)

# Fails unless the top's netlist places an SRAM macro
define netlist_need_sram
	@test -n '$(NETLIST_SRAM_CELLS)' || { echo "FAIL $(1): no SRAM macro in $(NETLIST_TOP)"; exit 1; }
endef

.PHONY: check-netlist check-netlist-sdf netlist-violation-table check-netlist-fec check-netlist-m64 netlist-sram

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
	$(call netlist_unknowns,$(1),$(2))
endef

# $(call netlist_unknowns,NAME,LOG): the monitor's summary, with no unknown
# fec_data or RDATA bit
define netlist_unknowns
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
	$(call netlist_need_sram,netlist runs)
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
	{ cat $<; printf '%s\n' $(NETLIST_KIT_SRAM); cat $(NETLIST_ZERO_DIR)/design.f; \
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
NETLIST_FEC_TARGETS = $(subst -sdf-,-fec-,$(NETLIST_SDF_TARGETS))
NETLIST_TEST_f1     = workload
NETLIST_TEST_f2     = skew_f2
NETLIST_DELAYS_ss   = max
NETLIST_DELAYS_ff   = min
NETLIST_CELLS_ss    = $(filter-out $(addprefix %/,$(notdir $(NETLIST_SRAM_LIBS))) %/ilv_lane_SS.lib,$(FLOW_SLOW_LIB_FILES))
NETLIST_CELLS_ff    = $(filter-out $(addprefix %/,$(notdir $(NETLIST_SRAM_LIBS))) %/ilv_lane_FF.lib,$(FLOW_FAST_LIB_FILES))
NETLIST_VIEWS       = build/ilv_lane_spare/views_v2
NETLIST_TOP_DB      = $(NETLIST_BUILD)/results/6_final
NETLIST_LANE_DB     = build/ilv_lane_spare/results/6_final
NETLIST_SDF_INPUTS  = $(NETLIST_INPUTS) $(addprefix $(NETLIST_TOP_DB).,odb spef) \
                      $(addprefix $(NETLIST_LANE_DB).,odb spef) $(NETLIST_VIEWS)/ilv_lane_SS.lib \
                      $(NETLIST_VIEWS)/ilv_lane_FF.lib

# Kind (sdf or fec), mode, corner and folder of the target being made
NETLIST_KIND      = $(firstword $(subst -, ,$*))
NETLIST_RUN       = $(patsubst $(NETLIST_KIND)-%,%,$*)
NETLIST_MODE      = $(word 2,$(subst -, ,$*))
NETLIST_CORNER    = $(word 3,$(subst -, ,$*))
NETLIST_SDF_DIR   = $(NETLIST_DIR)/$(NETLIST_KIND)_$(NETLIST_RUN)
NETLIST_SDF_LIBS  = $(NETLIST_CELLS_$(NETLIST_CORNER)) $(NETLIST_SRAM_LIBS) \
                    $(abspath $(NETLIST_VIEWS))/ilv_lane_$(subst s,S,$(subst f,F,$(NETLIST_CORNER))).lib
NETLIST_SCOPES    = ilv_tb.dut=$(abspath $(NETLIST_SDF_DIR))/top.sdf \
                    $(foreach lane,0 1 2 3,ilv_tb.dut.u_lane$(lane)=$(abspath $(NETLIST_SDF_DIR))/lane$(lane).sdf)
NETLIST_SDF_BENCH = $(NETLIST_BENCH) $(NETLIST_BENCH_$(NETLIST_KIND))
NETLIST_SDF_ARGS  = $(NETLIST_ARGS_$(NETLIST_KIND))
NETLIST_SDF_SIM   = $(call simulate_sdf,$(NETLIST_SDF_DIR)/files.f,ilv_tb,,+test=$(NETLIST_TEST_$(NETLIST_MODE)) \
                      +period_ns=1 $(NETLIST_SDF_ARGS),$(NETLIST_SDF_DIR)/sim.log,$(NETLIST_SCOPES),$(NETLIST_DELAYS_$(NETLIST_CORNER)), \
                      $(NETLIST_SDF_DIR)/violations.tsv,ports)
NETLIST_VERDICT_sdf = $(call netlist_verdict,netlist $(NETLIST_RUN) with SDF ($(NETLIST_TEST_$(NETLIST_MODE))),$(NETLIST_SDF_DIR)/bench.log,$$status)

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

$(NETLIST_SDF_TARGETS) $(NETLIST_FEC_TARGETS): check-netlist-%:
	$(call need_files,netlist with SDF,$(NETLIST_SDF_INPUTS))
	$(call netlist_need_sram,netlist with SDF)
	@$(if $(and $(value simulate_sdf),$(value simulate_sdf_result)),true, \
	  echo "FAIL netlist with SDF: the simulator has no simulate_sdf rule"; exit 1)
	@rm -rf $(NETLIST_SDF_DIR)
	@mkdir -p $(NETLIST_SDF_DIR)
	$(NETLIST_PREPARE_$(NETLIST_KIND))

# SDF of both levels
	@CORNER_LIB_FILES='$(NETLIST_SDF_LIBS)' STAGE_DB=$(NETLIST_TOP_DB).odb SPEF=$(NETLIST_TOP_DB).spef \
	  MODE_SDC=$(NETLIST_TOP_SDC)_$(NETLIST_MODE).sdc SDF_FILE=$(NETLIST_SDF_DIR)/top_full.sdf \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/netlist_sdf.tcl > $(NETLIST_SDF_DIR)/top_sdf.log 2>&1 \
	  || { tail -5 $(NETLIST_SDF_DIR)/top_sdf.log; echo "FAIL netlist $(NETLIST_RUN) with SDF: no SDF of the top"; exit 1; }
	@CORNER_LIB_FILES='$(NETLIST_CELLS_$(NETLIST_CORNER))' STAGE_DB=$(NETLIST_LANE_DB).odb SPEF=$(NETLIST_LANE_DB).spef \
	  MODE_SDC=constraints/ilv_lane_$(NETLIST_MODE).sdc SDF_FILE=$(NETLIST_SDF_DIR)/lane_full.sdf \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/netlist_sdf.tcl > $(NETLIST_SDF_DIR)/lane_sdf.log 2>&1 \
	  || { tail -5 $(NETLIST_SDF_DIR)/lane_sdf.log; echo "FAIL netlist $(NETLIST_RUN) with SDF: no SDF of the lane"; exit 1; }
	@python3 scripts/netlist_sdf_lanes.py $(NETLIST_SDF_DIR)/top_full.sdf $(NETLIST_SDF_DIR)/lane_full.sdf \
	  $(NETLIST_SDF_DIR) > $(NETLIST_SDF_DIR)/lane_wires.txt \
	  || { cat $(NETLIST_SDF_DIR)/lane_wires.txt; echo "FAIL netlist $(NETLIST_RUN) with SDF: lane wires not moved"; exit 1; }
	@sed 's/^/    /' $(NETLIST_SDF_DIR)/lane_wires.txt

# Kit models with their specify blocks
	@scripts/cell_models.sh $(FLOW_PLATFORM_DIR)/verilog/stdcell $(NETLIST_SDF_DIR)/models
	@sed -i 's/buf #0.01 (/buf (/' $(NETLIST_SDF_DIR)/models/*.v
	@! grep -l '#0.01' $(NETLIST_SDF_DIR)/models/*.v \
	  || { echo "FAIL netlist with SDF: flop delay left in the models"; exit 1; }
	@$(call netlist_start,0,$(NETLIST_SDF_DIR)/start.sv) > /dev/null
	@{ cat $(NETLIST_SDF_DIR)/models/cells.f; realpath $(NETLIST_SRAM) $(NETLIST_LANE) $(NETLIST_TOP) $(NETLIST_SDF_BENCH) \
	   $(NETLIST_SDF_DIR)/start.sv; } > $(NETLIST_SDF_DIR)/files.f

# Run
	@status=0; timeout 1800 $(NETLIST_SDF_SIM) || status=$$?; \
	failed=0; \
	{ $(call simulate_sdf_result,$(NETLIST_SDF_DIR)/sim.log,5,$(NETLIST_SDF_DIR)/bench.log); } \
	  || { echo "FAIL netlist $(NETLIST_RUN) with SDF: SDF not annotated in full, or no timing check report"; failed=1; }; \
	test -f $(NETLIST_SDF_DIR)/violations.tsv || { echo "FAIL netlist $(NETLIST_RUN) with SDF: no list of violations"; failed=1; }; \
	$(NETLIST_VERDICT_$(NETLIST_KIND)); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# fec_* timing at the decoder's clock
# ----------------------------------------------------------------------------
# check-netlist-fec-MODE-CORNER: the run of check-netlist-sdf-MODE-CORNER with
# tests/ilv_fec_monitor.sv bound. The decoder's setup and hold count from the
# mean clk_core arrival at the port registers, not from the pin, so the
# monitor places the decoder's edge that far after the edge at the pin. The
# arrival is the one from which the top's sign-off timed the fec budgets in
# that mode and corner. The testbench's verdict is shown and not judged,
# since it samples fec_* 500 ps after the edge at the pin.
NETLIST_FEC_SHIFT = 0
NETLIST_BENCH_fec = tests/ilv_fec_monitor.sv
NETLIST_ARGS_fec  = +fec_reference_ps=$$(cat $(NETLIST_SDF_DIR)/reference_ps)
NETLIST_VERDICT_fec = $(call netlist_fec_verdict,netlist $(NETLIST_RUN) fec timing ($(NETLIST_TEST_$(NETLIST_MODE))),$(NETLIST_SDF_DIR)/bench.log,$$status)

# Reference of the run, moved by NETLIST_FEC_SHIFT ps
define NETLIST_PREPARE_fec
@python3 scripts/netlist_fec_reference.py $(NETLIST_SIGNOFF) $(subst f,F,$(NETLIST_MODE)) \
  $(subst s,S,$(subst f,F,$(NETLIST_CORNER))) $(NETLIST_SDF_DIR)/signoff_ps > $(NETLIST_SDF_DIR)/reference.txt \
  || { cat $(NETLIST_SDF_DIR)/reference.txt; echo "FAIL netlist $(NETLIST_RUN) fec timing: no reference"; exit 1; }; \
  sed 's/^/    /' $(NETLIST_SDF_DIR)/reference.txt; \
  awk '{ printf "%.3f\n", $$1 + $(NETLIST_FEC_SHIFT) }' $(NETLIST_SDF_DIR)/signoff_ps > $(NETLIST_SDF_DIR)/reference_ps; \
  test $(NETLIST_FEC_SHIFT) = 0 || echo "    moved by $(NETLIST_FEC_SHIFT) ps to $$(cat $(NETLIST_SDF_DIR)/reference_ps) ps"
endef

# $(call netlist_fec_verdict,NAME,LOG,STATUS): the fec monitor's verdict and
# figures, no unknown fec_data or RDATA bit, and the testbench's own result
define netlist_fec_verdict
	if [ $(3) -ne 0 ]; then echo "FAIL $(1): exit status $(3)"; failed=1; \
	elif grep -q '^fec monitor: PASS' $(2); then echo "PASS $(1)"; \
	elif grep -q '^fec monitor: FAIL' $(2); then \
	  echo "FAIL $(1): $$(grep -m1 '^fec monitor: FAIL' $(2) | sed 's/^fec monitor: FAIL[, ]*//')"; failed=1; \
	else echo "FAIL $(1): no verdict of the fec monitor"; failed=1; fi; \
	sed -n 's/^fec monitor: \(reference\|worst\)/    \1/p' $(2); \
	grep -m3 'fec monitor: .* violation,' $(2) | sed 's/^/    /'; \
	$(call netlist_unknowns,$(1),$(2)); \
	echo "    testbench, sampling at the pin's edge + 500 ps: $$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)' $(2) | tail -1)"
endef

# The four runs, then two faulty inputs: the f1-ss run with its reference
# moved into the window where fec_* change, which must show both setup and
# hold violations, and sign-off facts without the reference's arrival
NETLIST_FEC_BAD_SHIFT = 200
NETLIST_FEC_MOVED     = $(NETLIST_DIR)/fec_moved
NETLIST_FEC_NO_FACTS  = $(NETLIST_DIR)/fec_no_arrival

check-netlist-fec:
	@rm -rf $(NETLIST_DIR)/fec_*
	@failed=0; \
	for target in $(NETLIST_FEC_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	mkdir -p $(NETLIST_FEC_MOVED); status=0; \
	$(MAKE) --no-print-directory check-netlist-fec-f1-ss NETLIST_DIR=$(NETLIST_FEC_MOVED) \
	  NETLIST_FEC_SHIFT=$(NETLIST_FEC_BAD_SHIFT) > $(NETLIST_FEC_MOVED)/make.txt 2>&1 || status=$$?; \
	verdict=$$(grep -m1 'netlist f1-ss fec timing' $(NETLIST_FEC_MOVED)/make.txt); \
	if [ $$status -ne 0 ] && \
	   echo "$$verdict" | grep -qE '^FAIL .*: [1-9][0-9]* edges with setup and [1-9][0-9]* with hold violations$$'; then \
	  echo "PASS fec timing with the reference moved by $(NETLIST_FEC_BAD_SHIFT) ps fails: $${verdict##*: }"; \
	else echo "FAIL fec timing with the reference moved by $(NETLIST_FEC_BAD_SHIFT) ps: no setup and hold violations"; \
	  failed=$$((failed + 1)); fi; \
	facts=$(NETLIST_FEC_NO_FACTS)/timing/F1/SS; mkdir -p $$facts; \
	ln -s $(abspath $(NETLIST_SIGNOFF))/timing/F1/SS/effective.sdc $$facts/effective.sdc; \
	grep -vP '^reference\tclk_core\t' $(NETLIST_SIGNOFF)/timing/F1/SS/sta.tsv > $$facts/sta.tsv; \
	if python3 scripts/netlist_fec_reference.py $(NETLIST_FEC_NO_FACTS) F1 SS $(NETLIST_FEC_NO_FACTS)/reference_ps \
	     > $(NETLIST_FEC_NO_FACTS)/reference.txt; then \
	  echo "FAIL fec reference: facts without the arrival passed"; failed=$$((failed + 1)); \
	else echo "PASS fec reference: facts without the arrival fail: $$(tail -1 $(NETLIST_FEC_NO_FACTS)/reference.txt)"; fi; \
	echo "netlist fec timing: $$failed failing"; test $$failed -eq 0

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

# ----------------------------------------------------------------------------
# Memory derivative M64
# ----------------------------------------------------------------------------
# check-netlist on the derivative's routed top, whose banks are pairs of
# fakeram_256x64 halves, so its runs take the 256x64 models. The other
# targets run on the derivative with $(NETLIST_M64) on their command line.
NETLIST_M64 = NETLIST_BUILD=build/ilv_top_m64 NETLIST_TOP_SDC=constraints/ilv_top_m64 \
              NETLIST_SIGNOFF=build/signoff/ilv_top_m64 NETLIST_DIR=$(CHECKS)/netlist_m64

check-netlist-m64:
	@$(MAKE) --no-print-directory netlist-sram $(NETLIST_M64) NETLIST_SRAM_WANTED=fakeram_256x64
	@$(MAKE) --no-print-directory check-netlist $(NETLIST_M64)

# The SRAM macros of the top's netlist and the files the runs take for them.
# Fails unless the macros are exactly NETLIST_SRAM_WANTED, where that is set.
netlist-sram:
	$(call need_files,SRAM models,$(NETLIST_TOP))
	$(call netlist_need_sram,SRAM models)
	$(call need_files,SRAM models,$(NETLIST_SRAM) $(NETLIST_KIT_SRAM) $(NETLIST_SRAM_LIBS))
	@for cell in $(NETLIST_SRAM_CELLS); do \
	  echo "    $$(grep -cwE "^ *$$cell" $(NETLIST_TOP)) $$cell in $(NETLIST_TOP), model $(NETLIST_SRAM_MODELS)/$$cell.sv"; \
	done
	@test -z '$(NETLIST_SRAM_WANTED)' || test '$(NETLIST_SRAM_CELLS)' = '$(NETLIST_SRAM_WANTED)' \
	  || { echo "FAIL SRAM models: $(NETLIST_TOP) places $(NETLIST_SRAM_CELLS), not $(NETLIST_SRAM_WANTED)"; exit 1; }
