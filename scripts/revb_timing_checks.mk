# ----------------------------------------------------------------------------
# revb_timing_checks.mk : hold, lane clock and divider checks of a top
# ----------------------------------------------------------------------------
# Read by the Makefile after its checks of the top, whose flat session
# settings (FLAT_*) and lane window settings these reuse. Every target takes
# DESIGN_CONFIG of a top (revision A is flow/ilv_top_spare/config.mk) and
# defaults to revision B.

REVB_CHECKS = check-flat-hold check-lane-window-tree check-lane-window-routed check-clock-join

.PHONY: $(REVB_CHECKS)

ifneq ($(FLOW_DESIGN_NAME),ilv_top)
$(REVB_CHECKS):
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=flow/ilv_top_revb/config.mk
else

# ----------------------------------------------------------------------------
# Flat hold by path class
# ----------------------------------------------------------------------------
# The top's and the lanes' routed netlists and parasitics timed together at
# FF in each mode, as check-flat loads them. Every path with a segment in
# the top must keep FLAT_HOLD_TARGET ps, class by class. The lanes' own
# paths are left to the lane. The pins in the top's netlist of the paths
# under the target are listed in hold_endpoints.tsv.
FLAT_HOLD_TARGET ?= 5
FLAT_HOLD_DIR    ?= $(CHECKS)/flat_hold_$(CHECK_TAG)
FLAT_HOLD_MODES  ?= F1 F2 shift

check-flat-hold: scripts/flat_load.tcl scripts/flat_timing.tcl scripts/flat_hold_classes.tcl \
                 scripts/flat_sdc.py scripts/flat_compare.py
	$(call need_files,flat hold,$(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) $(RESULTS)/6_final.odb \
	  $(FLAT_SIGNOFF)/report.json)
	@test ! $(BUILD)/final.def -nt $(FLAT_SIGNOFF)/report.json \
	  || { echo "FAIL flat hold: the sign-off run in $(FLAT_SIGNOFF) is older than $(BUILD)/final.def"; exit 1; }
	@test -n '$(FLAT_HOLD_TARGET)' || { echo "FAIL flat hold: no FLAT_HOLD_TARGET"; exit 1; }
	@rm -rf $(FLAT_HOLD_DIR) && mkdir -p $(FLAT_HOLD_DIR)
	@status=0; \
	if [ $(LANE_NETLIST) -nt $(FLAT_LANE_VIEW) ]; then \
	  echo "FAIL flat hold: $(LANE_NETLIST) is newer than $(FLAT_LANE_VIEW), on which the top was laid out"; status=1; \
	fi; \
	for mode in $(FLAT_HOLD_MODES); do \
	  case $$mode in F1) sdc=$(MODE_SDC_STEM)_f1.sdc ;; F2) sdc=$(MODE_SDC_STEM)_f2.sdc ;; \
	    shift) sdc=$(FLOW_SHIFT_HOLD_SDC) ;; *) echo "FAIL flat hold: no mode $$mode"; status=1; continue ;; esac; \
	  grep -v -e '^set_disable_timing .*\[get_cells u_lane\*\]' -e '^set_min_delay .*\[get_pins u_lane\*/cfg_\*\]' \
	    $$sdc > $(FLAT_HOLD_DIR)/$$mode.sdc; \
	  removed=$$(( $$(wc -l < $$sdc) - $$(wc -l < $(FLAT_HOLD_DIR)/$$mode.sdc) )); \
	  expected=$$(case $$mode in shift) echo $(FLAT_SHIFT_VIEW_LINES) ;; *) echo 1 ;; esac); \
	  if [ $$removed -ne $$expected ]; then \
	    echo "FAIL flat hold $$mode: $$removed lane view lines left out of $$sdc, not $$expected"; status=1; \
	  fi; \
	  log=$(FLAT_HOLD_DIR)/timing_$${mode}_FF.log; \
	  python3 scripts/flat_sdc.py $(FLAT_HOLD_DIR)/$$mode.sdc $(FLAT_SIGNOFF)/timing/$$mode/FF/effective.sdc \
	    $(FLAT_HOLD_DIR)/$${mode}_FF.sdc > $(FLAT_HOLD_DIR)/constraints_$${mode}_FF.log \
	    || { cat $(FLAT_HOLD_DIR)/constraints_$${mode}_FF.log; status=1; continue; }; \
	  MODE=$$mode CORNER=FF MODE_SDC=$(FLAT_HOLD_DIR)/$${mode}_FF.sdc CORNER_LIB_FILES='$(FLAT_FF_LIBS)' \
	  REPORT_PREFIX=$(FLAT_HOLD_DIR)/timing_$${mode}_FF FLAT_HOLD_TARGET=$(FLAT_HOLD_TARGET) FLAT_HOLD_CORNERS=FF \
	  $(FLAT_SESSION) timeout 1800 $(PNR_EXE) -exit -no_init -threads 4 scripts/flat_timing.tcl > $$log 2>&1 \
	    || { session=$$?; tail -3 $$log; echo "FAIL flat hold $$mode FF: session status $$session"; status=1; }; \
	done; \
	FLAT_HOLD_CORNERS=FF python3 scripts/flat_compare.py --hold-target $(FLAT_HOLD_TARGET) \
	  --hold-endpoints $(FLAT_HOLD_DIR)/hold_endpoints.tsv $(FLAT_SIGNOFF)/report.json $(RESULTS)/6_final.odb \
	  $(addprefix $(FLAT_HOLD_DIR)/timing_,$(addsuffix _FF.log,$(FLAT_HOLD_MODES))) || status=1; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Lane clock windows with margin, at the tree stage and routed
# ----------------------------------------------------------------------------
# scan_clk at every lane's clk_core pin against its clk_hb and clk_lb pins
# in shift, as check-lane-window measures it, but against targets inside
# the lane's windows. The late end of each corner's window is scaled by
# LANE_WINDOW_LATE_RATIO and the branch window by LANE_BRANCH_RATIO, and
# the early end is kept. The tree stage's database is timed on placement
# estimates, with clock wires at the values of the lowest clock routing
# layer as the flow builds the tree, the routed one on its extracted
# parasitics.
LANE_WINDOW_LATE_RATIO ?= 100/110
LANE_BRANCH_RATIO      ?= 25/30
LANE_WINDOW_TREE_DB    ?= $(RESULTS)/4_cts.odb
TREE_CLOCK_WIRE_LAYER  ?= $(FLOW_MIN_CLK_ROUTING_LAYER)
LANE_WINDOW_TREE_DIR   ?= $(CHECKS)/lane_window_tree_$(CHECK_TAG)
LANE_WINDOW_ROUTED_DIR ?= $(CHECKS)/lane_window_routed_$(CHECK_TAG)

# $(call lane_window_targets,NAME,DIR,DATABASE,SPEF): SPEF empty for
# placement estimates
define lane_window_targets
	@rm -rf $(2) && mkdir -p $(2)
	@windows=$$(sed -n 's/^set shift_windows {\(.*\)}$$/\1/p' $(LANE_WINDOW_SDC)); \
	branches=$$(sed -n 's/^set shift_branch_windows {\(.*\)}$$/\1/p' $(LANE_WINDOW_SDC)); \
	test -n "$$windows" -a -n "$$branches" || { echo "FAIL $(1): no shift_windows or shift_branch_windows line in $(LANE_WINDOW_SDC)"; exit 1; }; \
	for ratio in $(LANE_WINDOW_LATE_RATIO) $(LANE_BRANCH_RATIO); do \
	  echo "$$ratio" | grep -qE '^[0-9.]+/[0-9.]*[1-9][0-9.]*$$' || { echo "FAIL $(1): ratio '$$ratio' is not A/B"; exit 1; }; \
	done; \
	scale() { awk -v value="$$1" -v ratio="$$2" 'BEGIN { split(ratio, part, "/"); printf "%.1f", value * part[1] / part[2] }'; }; \
	status=0; for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(FLOW_SLOW_LIB_FILES)' ;; FF) libs='$(FLOW_FAST_LIB_FILES)' ;; \
	    TT) libs='$(LANE_WINDOW_TT_LIBS)' ;; esac; \
	  window=$$(echo "$$windows" | sed -n "s/.*$$corner {\([-0-9. ]*\)}.*/\1/p"); \
	  branch=$$(echo "$$branches" | sed -n "s/.*$$corner {[-0-9.]* \([-0-9.]*\)}.*/\1/p"); \
	  test -n "$$window" -a -n "$$branch" || { echo "FAIL $(1): no $$corner window in $(LANE_WINDOW_SDC)"; status=1; continue; }; \
	  set -- $$window; early=$$1; late=$$(scale $$2 $(LANE_WINDOW_LATE_RATIO)); \
	  target=$$(scale $$branch $(LANE_BRANCH_RATIO)); \
	  echo "$(1) $$corner: targets clk_core $$early to $$late ps after the lane clock pins ($$2 x $(LANE_WINDOW_LATE_RATIO)), branches $$target ps ($$branch x $(LANE_BRANCH_RATIO))"; \
	  log=$(2)/$$corner.log; \
	  CORNER=$$corner WINDOW="$$early $$late" BRANCH_WINDOW="$$target" CORNER_LIB_FILES="$$libs" STAGE_DB=$(3) \
	  $(if $(strip $(4)),SPEF=$(strip $(4)) PARASITICS=extracted,PARASITICS=placement) \
	  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) CLOCK_WIRE_LAYER=$(TREE_CLOCK_WIRE_LAYER) \
	  MODE_SDC=$(FLOW_SHIFT_HOLD_SDC) EXTRA_TCL='$(LANE_WINDOW_TCL)' CHECK_NAME='$(1)' \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/lane_clock_window.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(u_lane|lane |PASS|FAIL|INFO)' $$log || { tail -3 $$log; echo "FAIL $(1) $$corner: no result"; status=1; }; \
	done; test $$status -eq 0
endef

check-lane-window-tree: scripts/lane_clock_window.tcl
	$(call need_files,lane clock target at the tree stage,$(LANE_WINDOW_SDC) $(FLOW_SHIFT_HOLD_SDC) \
	  $(LANE_WINDOW_TREE_DB) $(FLOW_PLATFORM_DIR)/setRC.tcl)
	$(call lane_window_targets,lane clock target at the tree stage,$(LANE_WINDOW_TREE_DIR),$(LANE_WINDOW_TREE_DB),)

check-lane-window-routed: scripts/lane_clock_window.tcl
	$(call need_files,lane clock target routed,$(LANE_WINDOW_SDC) $(FLOW_SHIFT_HOLD_SDC) $(RESULTS)/6_final.odb \
	  $(RESULTS)/6_final.spef)
	$(call lane_window_targets,lane clock target routed,$(LANE_WINDOW_ROUTED_DIR),$(RESULTS)/6_final.odb,\
	  $(RESULTS)/6_final.spef)

# ----------------------------------------------------------------------------
# Divider on the clk_core tree
# ----------------------------------------------------------------------------
# The net and tree level that the divider's clock pin is on, and the mean
# clk_cfg arrival at the register file less the mean clk_core arrival at the
# event counters, in F1 at SS and FF, at the tree stage on placement
# estimates (clock wires as above) and routed. CLOCK_JOIN_TRAIL_LIMIT (ps),
# where given, bounds the trail.
CLOCK_JOIN_DIR         ?= $(CHECKS)/clock_join_$(CHECK_TAG)
CLOCK_JOIN_TREE_DB     ?= $(RESULTS)/4_cts.odb
CLOCK_JOIN_TRAIL_LIMIT ?=

check-clock-join: scripts/clock_join.tcl
	$(call need_files,clock join,$(CLOCK_JOIN_TREE_DB) $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
	  $(MODE_SDC_STEM)_f1.sdc $(FLOW_PLATFORM_DIR)/setRC.tcl)
	@rm -rf $(CLOCK_JOIN_DIR) && mkdir -p $(CLOCK_JOIN_DIR)
	@status=0; for stage in tree routed; do for corner in SS FF; do \
	  case $$corner in SS) libs='$(FLOW_SLOW_LIB_FILES)' ;; FF) libs='$(FLOW_FAST_LIB_FILES)' ;; esac; \
	  case $$stage in \
	    tree) parasitics="PARASITICS=placement STAGE_DB=$(CLOCK_JOIN_TREE_DB)" ;; \
	    routed) parasitics="SPEF=$(RESULTS)/6_final.spef STAGE_DB=$(RESULTS)/6_final.odb" ;; \
	  esac; \
	  log=$(CLOCK_JOIN_DIR)/$${stage}_$$corner.log; \
	  env $$parasitics STAGE=$$stage CORNER=$$corner CORNER_LIB_FILES="$$libs" \
	  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) CLOCK_WIRE_LAYER=$(TREE_CLOCK_WIRE_LAYER) \
	  MODE_SDC=$(MODE_SDC_STEM)_f1.sdc TRAIL_LIMIT='$(CLOCK_JOIN_TRAIL_LIMIT)' \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/clock_join.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(clock join|PASS|FAIL)' $$log || { tail -3 $$log; echo "FAIL clock join $$stage $$corner: no result"; status=1; }; \
	done; done; test $$status -eq 0

endif
