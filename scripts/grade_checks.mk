# ----------------------------------------------------------------------------
# grade_checks.mk : lane clock, socket and shift window checks
# ----------------------------------------------------------------------------
# Read by the Makefile after revb_timing_checks.mk, whose flat timing
# settings (FLAT_*) the top checks reuse. The top checks take DESIGN_CONFIG
# of a top and default to the grade's, and the lane check takes a lane's and
# defaults to the grade lane.

GRADE_TOP_CHECKS  = check-lane-arrival check-socket
GRADE_LANE_CHECKS = check-lane-windows-lane check-congestion-lane

.PHONY: $(GRADE_TOP_CHECKS) $(GRADE_LANE_CHECKS)

ifneq ($(FLOW_DESIGN_NAME),ilv_top)
$(GRADE_TOP_CHECKS):
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=flow/ilv_top_1100/config.mk
else

# Each mode's top constraints with the lane view line left out, as check-flat
# takes them. $(call flat_mode_sdc,SDC,MODE,OUTPUT,CHECK) sets status on a miss.
define flat_mode_sdc
grep -v -e '^set_disable_timing .*\[get_cells u_lane\*\]' -e '^set_min_delay .*\[get_pins u_lane\*/cfg_\*\]' \
  $(1) > $(3); \
removed=$$(( $$(wc -l < $(1)) - $$(wc -l < $(3)) )); \
expected=$$(case $(2) in shift) echo $(FLAT_SHIFT_VIEW_LINES) ;; *) echo 1 ;; esac); \
if [ $$removed -ne $$expected ]; then \
  echo "FAIL $(4) $(2): $$removed lane view lines left out of $(1), not $$expected"; status=1; \
fi
endef

# ----------------------------------------------------------------------------
# Lane clock arrival
# ----------------------------------------------------------------------------
# Earliest and latest arrival of each lane clock (clk_hb in F1, clk_lb in
# F2) at the clock pins of every lane's registers, after the edge at the
# top's port, flat at SS, TT and FF. The grade's dm budgets assume 150 to
# 450 ps. Port budgets play no part, so each copy counts them from the port
# edge and needs no sign-off run.
LANE_ARRIVAL_WINDOW  ?= 150 450
LANE_ARRIVAL_CORNERS ?= SS TT FF
LANE_ARRIVAL_DIR     ?= $(CHECKS)/lane_arrival_$(CHECK_TAG)

check-lane-arrival: scripts/flat_load.tcl scripts/lane_clock_arrival.tcl
	$(call need_files,lane clock arrival,$(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) \
	  $(MODE_SDC_STEM)_f1.sdc $(MODE_SDC_STEM)_f2.sdc)
	@echo '$(LANE_ARRIVAL_WINDOW)' | grep -qE '^ *[0-9.]+ +[0-9.]+ *$$' \
	  || { echo "FAIL lane clock arrival: LANE_ARRIVAL_WINDOW '$(LANE_ARRIVAL_WINDOW)' is not an early and a late end"; exit 1; }
	@rm -rf $(LANE_ARRIVAL_DIR) && mkdir -p $(LANE_ARRIVAL_DIR)
	@status=0; \
	for mode in F1 F2; do \
	  case $$mode in F1) sdc=$(MODE_SDC_STEM)_f1.sdc ;; F2) sdc=$(MODE_SDC_STEM)_f2.sdc ;; esac; \
	  $(call flat_mode_sdc,$$sdc,$$mode,$(LANE_ARRIVAL_DIR)/$$mode.view.sdc,lane clock arrival); \
	  sed -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' \
	    $(LANE_ARRIVAL_DIR)/$$mode.view.sdc > $(LANE_ARRIVAL_DIR)/$$mode.sdc; \
	  if grep -q at_mean_arrival $(LANE_ARRIVAL_DIR)/$$mode.sdc; then \
	    echo "FAIL lane clock arrival $$mode: a port reference in $$sdc is left"; status=1; continue; \
	  fi; \
	  for corner in $(LANE_ARRIVAL_CORNERS); do \
	    case $$corner in SS) libs='$(FLAT_SS_LIBS)' ;; FF) libs='$(FLAT_FF_LIBS)' ;; TT) libs='$(FLAT_TT_LIBS)' ;; \
	      *) echo "FAIL lane clock arrival: no corner $$corner"; status=1; continue ;; esac; \
	    log=$(LANE_ARRIVAL_DIR)/arrival_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner MODE_SDC=$(LANE_ARRIVAL_DIR)/$$mode.sdc CORNER_LIB_FILES="$$libs" \
	    WINDOW='$(LANE_ARRIVAL_WINDOW)' $(FLAT_SESSION) \
	      timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/lane_clock_arrival.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(mode|F[12]|PASS|FAIL) ' $$log \
	      || { tail -3 $$log; echo "FAIL lane clock arrival $$mode $$corner: no result"; status=1; }; \
	  done; \
	done; test $$status -eq 0

# ----------------------------------------------------------------------------
# Socket at the specification's clocks
# ----------------------------------------------------------------------------
# The routed top and its lanes, flat, at the specification's constraints in
# every mode at SS and FF. The port references are those of a sign-off timing
# run of this top at the same constraints (revision B's own sign-off, or the
# grade's run of signoff/gap/ilv_top_1100_socket.toml), and the lanes' F1 and
# F2 constraints are the specification's lane constraints. Shift takes no
# lane line, since flat timing reaches the lane registers through the top's
# own trees, which the lane's shift windows only stand for.
SOCKET_SIGNOFF   ?= $(if $(filter ilv_top_revb,$(DESIGN)),build/signoff/ilv_top_revb,build/signoff/ilv_top_1100_socket)
SOCKET_TOP_SDCS  ?= F1=constraints/ilv_top_f1.sdc F2=constraints/ilv_top_f2.sdc shift=constraints/ilv_top_v2_shift.sdc
SOCKET_LANE_SDCS ?= F1=constraints/ilv_lane_f1.sdc F2=constraints/ilv_lane_f2.sdc
SOCKET_CORNERS   ?= SS FF
SOCKET_DIR       ?= $(CHECKS)/socket_$(CHECK_TAG)

check-socket: scripts/flat_load.tcl scripts/socket_timing.tcl scripts/flat_sdc.py
	$(call need_files,socket,$(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) \
	  $(foreach entry,$(SOCKET_TOP_SDCS) $(SOCKET_LANE_SDCS),$(lastword $(subst =, ,$(entry)))) \
	  $(SOCKET_SIGNOFF)/report.json)
	@test ! $(BUILD)/final.def -nt $(SOCKET_SIGNOFF)/report.json \
	  || { echo "FAIL socket: the sign-off run in $(SOCKET_SIGNOFF) is older than $(BUILD)/final.def"; exit 1; }
	@rm -rf $(SOCKET_DIR) && mkdir -p $(SOCKET_DIR)
	@status=0; \
	if [ $(LANE_NETLIST) -nt $(FLAT_LANE_VIEW) ]; then \
	  echo "FAIL socket: $(LANE_NETLIST) is newer than $(FLAT_LANE_VIEW), on which the top was laid out"; status=1; \
	fi; \
	for mode in F1 F2 shift; do \
	  sdc=$$(for entry in $(SOCKET_TOP_SDCS); do case $$entry in $$mode=*) echo $${entry#*=} ;; esac; done); \
	  lane_sdc=$$(for entry in $(SOCKET_LANE_SDCS); do case $$entry in $$mode=*) echo $${entry#*=} ;; esac; done); \
	  test -n "$$sdc" || { echo "FAIL socket $$mode: no top constraints in SOCKET_TOP_SDCS"; status=1; continue; }; \
	  test -n "$$lane_sdc" -o $$mode = shift || { echo "FAIL socket $$mode: no lane constraints in SOCKET_LANE_SDCS"; status=1; continue; }; \
	  $(call flat_mode_sdc,$$sdc,$$mode,$(SOCKET_DIR)/$$mode.sdc,socket); \
	  for corner in $(SOCKET_CORNERS); do \
	    case $$corner in SS) libs='$(FLAT_SS_LIBS)' ;; FF) libs='$(FLAT_FF_LIBS)' ;; TT) libs='$(FLAT_TT_LIBS)' ;; \
	      *) echo "FAIL socket: no corner $$corner"; status=1; continue ;; esac; \
	    log=$(SOCKET_DIR)/timing_$${mode}_$$corner.log; \
	    python3 scripts/flat_sdc.py $(SOCKET_DIR)/$$mode.sdc $(SOCKET_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	      $(SOCKET_DIR)/$${mode}_$$corner.sdc > $(SOCKET_DIR)/constraints_$${mode}_$$corner.log \
	      || { cat $(SOCKET_DIR)/constraints_$${mode}_$$corner.log; status=1; continue; }; \
	    MODE=$$mode CORNER=$$corner MODE_SDC=$(SOCKET_DIR)/$${mode}_$$corner.sdc CORNER_LIB_FILES="$$libs" \
	    LANE_SDC=$$lane_sdc REPORT_PREFIX=$(SOCKET_DIR)/timing_$${mode}_$$corner $(FLAT_SESSION) \
	      timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/socket_timing.tcl > $$log 2>&1 \
	      || { code=$$?; tail -3 $$log; echo "FAIL socket $$mode $$corner: exit status $$code"; status=1; }; \
	  done; \
	done; \
	python3 scripts/socket_table.py $(SOCKET_DIR) $(SOCKET_CORNERS) || status=1; \
	test $$status -eq 0

endif

# ----------------------------------------------------------------------------
# Lane shift windows, on the lane
# ----------------------------------------------------------------------------
# The worst hold path of each class that the lane's shift constraints bound
# by a window, with that window end applied, at SS, TT and FF on the routed
# lane: lane-clock to clk_core registers (late end), clk_core to lane-clock
# registers (early end), and each branch of the clock mux to the other
# (branch window). The slack is what each end keeps in hand. The routed
# parasitics are the flow's. LANE_WINDOWS_SPEF_DIR, where given, names a
# folder of CORNER.spef files to time on instead, such as a sign-off run's.
ifneq ($(FLOW_DESIGN_NAME),ilv_lane)
$(GRADE_LANE_CHECKS):
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=flow/ilv_lane_1100/config.mk
else

LANE_WINDOWS_SDC      ?= $(FLOW_SHIFT_HOLD_SDC)
LANE_WINDOWS_DIR      ?= $(CHECKS)/lane_windows_$(CHECK_TAG)
LANE_WINDOWS_SPEF_DIR ?=
LANE_WINDOWS_TT_LIBS   = $(FLOW_TC_NLDM_LIB_FILES)

check-lane-windows-lane: scripts/lane_shift_windows.tcl
	$(call need_files,lane shift windows,$(LANE_WINDOWS_SDC) $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef)
	@rm -rf $(LANE_WINDOWS_DIR) && mkdir -p $(LANE_WINDOWS_DIR)
	@status=0; for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(FLOW_SLOW_LIB_FILES)' ;; FF) libs='$(FLOW_FAST_LIB_FILES)' ;; \
	    TT) libs='$(LANE_WINDOWS_TT_LIBS)' ;; esac; \
	  spef=$(if $(LANE_WINDOWS_SPEF_DIR),$(LANE_WINDOWS_SPEF_DIR)/$$corner.spef,$(RESULTS)/6_final.spef); \
	  test -f $$spef || { echo "FAIL lane shift windows $$corner: no $$spef"; status=1; continue; }; \
	  log=$(LANE_WINDOWS_DIR)/$$corner.log; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" STAGE_DB=$(RESULTS)/6_final.odb SPEF=$$spef \
	  MODE_SDC=$(LANE_WINDOWS_SDC) REPORT=$(LANE_WINDOWS_DIR)/paths_$$corner.rpt \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/lane_shift_windows.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(corner|SS|TT|FF|PASS|FAIL) ' $$log \
	    || { tail -3 $$log; echo "FAIL lane shift windows $$corner: no result"; status=1; }; \
	done; test $$status -eq 0

# ----------------------------------------------------------------------------
# Congestion of a lane
# ----------------------------------------------------------------------------
# The gcells over capacity on the global route before detailed routing and
# on the route as it stands after the routed hold repair, then the router's
# own overflow tables and final violation counts in the lane's logs
LANE_CONGESTION_DIR ?= $(CHECKS)/congestion_$(CHECK_TAG)
LANE_LOGS            = $(BUILD)/logs

check-congestion-lane: scripts/check_congestion.tcl scripts/route_reports.py
	$(call need_files,lane congestion,$(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb \
	  $(LANE_LOGS)/5_1_grt.log $(LANE_LOGS)/5_2_route.log $(LANE_LOGS)/5_4_eco.log $(BUILD)/reports/5_route_drc.rpt)
	@rm -rf $(LANE_CONGESTION_DIR) && mkdir -p $(LANE_CONGESTION_DIR)
	@dir=$(LANE_CONGESTION_DIR); failed=; \
	for stage in global_route:$(RESULTS)/5_1_grt.odb:0 after_repair:$(RESULTS)/5_route.odb:1; do \
	  name=$${stage%%:*}; rest=$${stage#*:}; database=$${rest%%:*}; as_is=$${rest#*:}; \
	  STAGE_DB=$$database ROUTED_AS_IS=$$as_is FASTROUTE_TCL=$(FLOW_FASTROUTE_TCL) \
	  MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(FLOW_MIN_CLK_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) SIGNAL_GRID_FILE=$$dir/$${name}_grid.txt \
	  CONGESTION_GRID_TCL=flow/ilv_top/congestion_grid.tcl \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/check_congestion.tcl > $$dir/$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  grep -E '^(PASS|FAIL) ' $$dir/$$name.log | sed -E "s/^(PASS|FAIL) congestion:/\1 lane congestion, $$name:/" \
	    | grep . || { tail -3 $$dir/$$name.log; echo "FAIL lane congestion, $$name: no result"; failed="$$failed $$name"; }; \
	done; \
	python3 scripts/route_reports.py overflow "lane router overflow, global route" $(LANE_LOGS)/5_1_grt.log \
	  --newer-than $(RESULTS)/4_cts.odb \
	  --reports $$(sed -n 's/^global_route .*-congestion_report_file \([^ ]*\).*/\1/p' $(LANE_LOGS)/5_1_grt.log) \
	  || failed="$$failed router-global-route"; \
	python3 scripts/route_reports.py overflow "lane router overflow, hold repair" $(LANE_LOGS)/5_4_eco.log \
	  --session FLW-0851 || failed="$$failed router-hold-repair"; \
	python3 scripts/route_reports.py violations "lane route violations, detailed route" $(LANE_LOGS)/5_2_route.log \
	  --drc-report $(BUILD)/reports/5_route_drc.rpt || failed="$$failed violations-route"; \
	python3 scripts/route_reports.py violations "lane route violations, hold repair" $(LANE_LOGS)/5_4_eco.log \
	  --session FLW-0851 || failed="$$failed violations-hold-repair"; \
	if [ -n "$$failed" ]; then echo "FAIL lane congestion:$$failed"; exit 1; fi; \
	echo "PASS lane congestion: no gcell over, no router overflow and no route violation"

endif
