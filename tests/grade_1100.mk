# ----------------------------------------------------------------------------
# grade_1100.mk : lane clock mux, workload and counters at speed grade 1100
# ----------------------------------------------------------------------------
GRADE_DIR     = $(CHECKS)/grade_1100
GRADE_JSON    = designs/ilv_top_1100.json
GRADE_CONFIG ?= flow/ilv_top_1100/config.mk
GRADE_SOURCE ?= build/ilv_top_1100/src

# clk_hb at 990 MHz, clk_lb at 825 MHz and clk_core at 1.1 GHz. The
# testbenches step in 1 ps, so the simulated periods are 1,010, 1,212 and
# 910 ps.
GRADE_LANE_CLOCKS = +hb_high_ns=0.505 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061
GRADE_CORE_CLOCK  = +period_ns=0.9091

.PHONY: grade-1100-source check-mux-1100 check-workload-1100 check-counters-1100

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The copy of rtl/ and tb/ with the version patches and the grade's bench
# patch comes from the top's configuration. With GRADE_CONFIG empty, the copy
# in GRADE_SOURCE is taken as it stands. A copy without the bench patch would
# run the lane clocks at their released rates, so it fails here.
grade-1100-source:
ifneq ($(GRADE_CONFIG),)
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=$(GRADE_CONFIG) > /dev/null
endif
	@for file in ilv_tb.sv ilv_clock_mux_tb.sv; do \
	  grep -q '"hb_high_ns=%f"' $(GRADE_SOURCE)/tb/$$file || \
	    { echo "FAIL grade 1100 sources: $(GRADE_SOURCE)/tb/$$file has no lane clock run arguments"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Lane clock mux
# ----------------------------------------------------------------------------
# The switch on the RTL mux and on the mux of a routed lane netlist. The pulse
# limit is set half a 1 ps step below 505 ps, so that a 505 ps pulse passes
# whatever the rounding of the edge times and a 504 ps pulse fails. The run
# with a 504 ps high phase on clk_hb must fail on that limit.
MUX_1100_DIR      = $(GRADE_DIR)/mux
MUX_1100_LIMIT    = +min_pulse_ns=0.5045
MUX_1100_SHORT    = +hb_high_ns=0.504 +hb_low_ns=0.5051 +lb_high_ns=0.606 +lb_low_ns=0.6061
MUX_1100_RTL      = $(addprefix $(GRADE_SOURCE)/,tb/models/ICGx1_ASAP7_75t_R.sv tb/models/OR2x2_ASAP7_75t_R.sv \
                      rtl/ilv_sync.sv rtl/ilv_reset_sync.sv rtl/ilv_clock_gate.sv rtl/ilv_clock_mux.sv)

# The grade lane's routed netlist, which every result line names
MUX_1100_NETLIST ?= build/ilv_lane_1100/results/6_final.v

check-mux-1100: grade-1100-source $(CHECKS)/models/cells.f
	$(call need_files,clock mux at grade 1100,$(MUX_1100_NETLIST))
	@mkdir -p $(MUX_1100_DIR)
	@realpath $(MUX_1100_RTL) $(GRADE_SOURCE)/tb/ilv_clock_mux_tb.sv > $(MUX_1100_DIR)/rtl.f
	@{ cat $(CHECKS)/models/cells.f; \
	   realpath $(MUX_1100_NETLIST) tests/ilv_clock_mux_netlist.sv $(GRADE_SOURCE)/tb/ilv_clock_mux_tb.sv; } \
	  > $(MUX_1100_DIR)/netlist.f
	@failures=0; \
	status=0; timeout 300 $(call simulate,$(MUX_1100_DIR)/rtl.f,ilv_clock_mux_tb,,$(GRADE_LANE_CLOCKS) $(MUX_1100_LIMIT), \
	  $(MUX_1100_DIR)/rtl.log,) || status=$$?; \
	scripts/bench_result.sh "clock mux at grade 1100, RTL" $(MUX_1100_DIR)/rtl.log $$status \
	  'shortest pulse' || failures=$$((failures + 1)); \
	status=0; timeout 300 $(call simulate,$(MUX_1100_DIR)/netlist.f,ilv_clock_mux_tb,,$(GRADE_LANE_CLOCKS) $(MUX_1100_LIMIT), \
	  $(MUX_1100_DIR)/netlist.log,netlist) || status=$$?; \
	scripts/bench_result.sh "clock mux at grade 1100, $(MUX_1100_NETLIST)" $(MUX_1100_DIR)/netlist.log $$status \
	  'shortest pulse' || failures=$$((failures + 1)); \
	status=0; timeout 300 $(call simulate,$(MUX_1100_DIR)/netlist.f,ilv_clock_mux_tb,,$(MUX_1100_SHORT) $(MUX_1100_LIMIT), \
	  $(MUX_1100_DIR)/short_pulse.log,netlist) || status=$$?; \
	if scripts/bench_result.sh "clock mux, 504 ps high phase" $(MUX_1100_DIR)/short_pulse.log $$status > /dev/null; then \
	  echo "FAIL clock mux at grade 1100: the run with a 504 ps high phase on clk_hb passed"; failures=$$((failures + 1)); \
	elif grep -q '^BENCH FAIL .*high pulse of 0.504 ns' $(MUX_1100_DIR)/short_pulse.log; then \
	  echo "PASS clock mux at grade 1100: the run with a 504 ps high phase on clk_hb fails on the pulse limit, as it must"; \
	  grep -m1 '^BENCH FAIL .*high pulse' $(MUX_1100_DIR)/short_pulse.log | sed 's/^/    /'; \
	else \
	  echo "FAIL clock mux at grade 1100: the run with a 504 ps high phase failed, but not on the pulse limit"; \
	  failures=$$((failures + 1)); \
	fi; \
	test $$failures -eq 0

# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
# The testbench's workload run on the RTL at the grade's clocks. A frame is
# 256 beats of 512 bits on fec_data, and every frame must take exactly 256
# clk_core cycles. The same run with clk_core at 1.05 ns, slower than the
# grade's lanes deliver, must fail. It passes at the released lane clocks,
# so its failure also shows that the lanes ran at the grade's rates.
WORKLOAD_1100_DIR  = $(GRADE_DIR)/workload
WORKLOAD_1100_RUN  = +test=workload $(GRADE_LANE_CLOCKS) $(GRADE_CORE_CLOCK)
WORKLOAD_1100_SLOW = +test=workload $(GRADE_LANE_CLOCKS) +period_ns=1.05
WORKLOAD_1100_LOG  = $(WORKLOAD_1100_DIR)/sim.log

check-workload-1100: grade-1100-source
	@mkdir -p $(WORKLOAD_1100_DIR)
	@python3 -c 'import json, sys, glob; design = json.load(open(sys.argv[1])); \
	  files = sorted(glob.glob(sys.argv[2] + "/tb/models/*.sv")) + design["files"] + design["bench"]["files"]; \
	  print("\n".join(name.replace("build/ilv_top_1100/src", sys.argv[2]) for name in files))' \
	  $(GRADE_JSON) $(GRADE_SOURCE) > $(WORKLOAD_1100_DIR)/files.f
	@failures=0; \
	status=0; timeout 900 $(call simulate,$(WORKLOAD_1100_DIR)/files.f,ilv_tb,,$(WORKLOAD_1100_RUN),$(WORKLOAD_1100_LOG),) \
	  || status=$$?; \
	scripts/bench_result.sh "workload at grade 1100, RTL" $(WORKLOAD_1100_LOG) $$status \
	  'run workload|frames checked|^FIGURE' || failures=$$((failures + 1)); \
	cycles=$$(sed -n 's/^FIGURE frame_cycles //p' $(WORKLOAD_1100_LOG)); \
	frames=$$(sed -n 's/.*frames checked \([0-9]*\).*/\1/p' $(WORKLOAD_1100_LOG)); \
	if [ -z "$$cycles" ] || [ -z "$$frames" ]; then \
	  echo "FAIL throughput at grade 1100: no frame count or frame cycles in $(WORKLOAD_1100_LOG)"; \
	  failures=$$((failures + 1)); \
	else \
	  rate=$$(awk -v cycles=$$cycles 'BEGIN { printf "%.1f", 256 * 512 / (cycles * 0.9091) }'); \
	  if [ "$$cycles" -eq 256 ] && [ "$$frames" -gt 0 ]; then \
	    echo "PASS throughput at grade 1100: $$frames frames, each of 256 beats in 256 clk_core cycles, $$rate Gb/s at 909.1 ps"; \
	  else \
	    echo "FAIL throughput at grade 1100: $$frames frames, 256 beats in up to $$cycles clk_core cycles"; \
	    failures=$$((failures + 1)); \
	  fi; \
	fi; \
	status=0; timeout 900 $(call simulate,$(WORKLOAD_1100_DIR)/files.f,ilv_tb,,$(WORKLOAD_1100_SLOW), \
	  $(WORKLOAD_1100_DIR)/slow_core.log,) || status=$$?; \
	if scripts/bench_result.sh "workload, clk_core 1.05 ns" $(WORKLOAD_1100_DIR)/slow_core.log $$status > /dev/null; then \
	  echo "FAIL workload at grade 1100: the run with clk_core at 1.05 ns passed"; failures=$$((failures + 1)); \
	else \
	  echo "PASS workload at grade 1100: the run with clk_core at 1.05 ns fails, as it must"; \
	  grep -m1 '^BENCH FAIL' $(WORKLOAD_1100_DIR)/slow_core.log | sed 's/^/    /'; \
	fi; \
	test $$failures -eq 0

# ----------------------------------------------------------------------------
# Counter clear and freeze
# ----------------------------------------------------------------------------
# The testbench's counters run on the RTL at the grade's clocks as the
# testbench can simulate them: clk_core at 910 ps, clk_hb at 1,010 ps and
# clk_lb at 1,212 ps, each half-period a whole ps. The clear replays traffic
# every 1,111 core cycles, which must be a whole number of clk_hb periods,
# and the released testbench asks for exactly 1,000. In 1 ps steps that
# holds only with clk_core at a whole ns, so the copy takes
# tests/grade_1100_counters.patch, which accepts the 1,001 periods of these
# clocks. The same run with clk_core at 912 ps, whose replay is no whole
# number of clk_hb periods, must fail on that check. The testbench's own
# lines ([TIME ns] ...) are left out of the verdict, since they name
# alignment errors as events.
COUNTERS_1100_DIR   ?= $(GRADE_DIR)/counters
COUNTERS_1100_PATCH  = tests/grade_1100_counters.patch
COUNTERS_1100_CLOCKS = +hb_high_ns=0.505 +hb_low_ns=0.505 +lb_high_ns=0.606 +lb_low_ns=0.606
COUNTERS_1100_RUN    = +test=counters $(COUNTERS_1100_CLOCKS) +period_ns=0.91
COUNTERS_1100_ODD    = +test=counters $(COUNTERS_1100_CLOCKS) +period_ns=0.912
COUNTERS_1100_LOG    = $(COUNTERS_1100_DIR)/sim.log

check-counters-1100: grade-1100-source $(COUNTERS_1100_PATCH)
	@rm -rf $(COUNTERS_1100_DIR) && mkdir -p $(COUNTERS_1100_DIR)/src
	@cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(COUNTERS_1100_DIR)/src/
	@cd $(COUNTERS_1100_DIR)/src && patch -p1 --no-backup-if-mismatch < $(abspath $(COUNTERS_1100_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; echo "FAIL counters at grade 1100: $(COUNTERS_1100_PATCH) does not apply to $(GRADE_SOURCE)"; exit 1; }
	@python3 -c 'import json, sys, glob; design = json.load(open(sys.argv[1])); \
	  files = sorted(glob.glob(sys.argv[2] + "/tb/models/*.sv")) + design["files"] + design["bench"]["files"]; \
	  print("\n".join(name.replace("build/ilv_top_1100/src", sys.argv[2]) for name in files))' \
	  $(GRADE_JSON) $(COUNTERS_1100_DIR)/src > $(COUNTERS_1100_DIR)/files.f
	@failures=0; \
	status=0; timeout 900 $(call simulate,$(COUNTERS_1100_DIR)/files.f,ilv_tb,,$(COUNTERS_1100_RUN),$(COUNTERS_1100_LOG),) \
	  || status=$$?; \
	grep -v '^\[[0-9.]* ns\] ' $(COUNTERS_1100_LOG) > $(COUNTERS_1100_DIR)/verdict.log; \
	scripts/bench_result.sh "counters at grade 1100, RTL" $(COUNTERS_1100_DIR)/verdict.log $$status \
	  || failures=$$((failures + 1)); \
	grep -E 'run counters|replay period|frames checked' $(COUNTERS_1100_LOG) | sed 's/^/    /'; \
	if ! grep -q 'run counters, clk_core 0.910 ns' $(COUNTERS_1100_LOG) \
	   || ! grep -q 'replay period of 1111 core cycles, 1001 clk_hb periods' $(COUNTERS_1100_LOG); then \
	  echo "FAIL counters at grade 1100: $(COUNTERS_1100_LOG) does not show clk_core at 910 ps and 1,001 clk_hb periods"; \
	  failures=$$((failures + 1)); \
	fi; \
	status=0; timeout 900 $(call simulate,$(COUNTERS_1100_DIR)/files.f,ilv_tb,,$(COUNTERS_1100_ODD), \
	  $(COUNTERS_1100_DIR)/odd_replay.log,) || status=$$?; \
	if scripts/bench_result.sh "counters, clk_core 912 ps" $(COUNTERS_1100_DIR)/odd_replay.log $$status > /dev/null; then \
	  echo "FAIL counters at grade 1100: the run with clk_core at 912 ps passed"; failures=$$((failures + 1)); \
	elif grep -q '^BENCH FAIL .*replay period of 1111 core cycles is not a whole number of clk_hb periods' \
	     $(COUNTERS_1100_DIR)/odd_replay.log; then \
	  echo "PASS counters at grade 1100: the run with clk_core at 912 ps fails on its replay period, as it must"; \
	  grep -m1 '^BENCH FAIL .*replay period' $(COUNTERS_1100_DIR)/odd_replay.log | sed 's/^/    /'; \
	else \
	  echo "FAIL counters at grade 1100: the run with clk_core at 912 ps failed, but not on its replay period"; \
	  failures=$$((failures + 1)); \
	fi; \
	test $$failures -eq 0
