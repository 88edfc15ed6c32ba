# ----------------------------------------------------------------------------
# revb_spare_checks.mk : spare and congestion checks of revision B
# ----------------------------------------------------------------------------
# REVB_BUILD names the layout judged. Each target below must fail on the
# spare top of release 1.3 (REVB_BUILD=build/ilv_top_spare).
REVB_BUILD      ?= build/ilv_top_revb
REVB_CONFIG     ?= flow/ilv_top_revb/config.mk
REVB_CHECKS_DIR ?= $(CHECKS)/revb_$(patsubst ilv_%,%,$(notdir $(REVB_BUILD)))
REVB_DEF        ?= $(REVB_BUILD)/final.def
REVB_SPARES     ?= $(REVB_BUILD)/results/3_3_spares.tsv
REVB_CLUSTERS   ?= $(REVB_BUILD)/results/3_3_spare_clusters.tsv

.PHONY: check-spares-revb check-spare-mapping-revb check-congestion-revb

# ============================================================================
# Spares
# ============================================================================
# The checks of release 1.3, then the reach of every spare kind from every
# logic cell, band included, and the band's own clusters. The band's spacing
# is judged on the placed cells' centres as well as on the plan's, since
# the cells snap to sites and can stand farther apart than planned.
REVB_SPARES_DIR ?= $(REVB_CHECKS_DIR)/spares

ifneq ($(DESIGN_CONFIG),$(REVB_CONFIG))
check-spares-revb check-congestion-revb:
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=$(REVB_CONFIG)
else

check-spares-revb: scripts/spare_check.py
	$(call need_files,spare cells revision B,$(REVB_DEF) $(REVB_SPARES) $(REVB_CLUSTERS))
	@mkdir -p $(REVB_SPARES_DIR)
	@status=0; python3 scripts/spare_check.py top $(REVB_DEF) $(REVB_SPARES) $(REVB_CLUSTERS) \
	  --lef $(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS) --reach-all $(SPARE_REACH) \
	  --reach-table $(REVB_SPARES_DIR)/reach.tsv --band-clusters --band-placed \
	  > $(REVB_SPARES_DIR)/check.log 2>&1 || status=1; \
	cat $(REVB_SPARES_DIR)/check.log; \
	for rule in 'spare list' 'spare ties' 'spare reach' 'spare share' 'spare pool' 'spare reach by kind' \
	            'band clusters' 'band placed spacing'; do \
	  grep -qE "^(PASS|FAIL) $$rule:" $(REVB_SPARES_DIR)/check.log \
	    || { echo "FAIL spare cells revision B: no result for $$rule"; status=1; }; \
	done; \
	test $$status -eq 0

# ============================================================================
# Congestion before and after the routed hold repair
# ============================================================================
# The global route's gcells over capacity and the router's own table; then
# the gcells of the route after the hold repair, read with every net's wires
# as they are, since the database keeps the first global route's grid; the
# router's table of each repair session; and the final violation count of
# every detailed route.
REVB_CONGESTION_DIR ?= $(REVB_CHECKS_DIR)/congestion
REVB_LOGS            = $(REVB_BUILD)/logs
REVB_ROUTE_DB       ?= $(REVB_BUILD)/results/5_route.odb
REVB_REPAIR_SESSION  = FLW-0851
REVB_SETUP_SESSION   = FLW-0991
# A layout with a setup repair of its own on the filled route (the
# derivative's ECO_SETUP_TCL) has its log judged the same way
REVB_ECO_SETUP_LOG   = $(if $(FLOW_ECO_SETUP_TCL),$(REVB_LOGS)/5_4_eco_setup.log)
REVB_ECO_SESSION     = FLW-0992
REVB_ECO_SETUP_CHECKS = \
  python3 scripts/route_reports.py overflow "router overflow, routed setup repair" $(REVB_ECO_SETUP_LOG) \
    --session '$(REVB_ECO_SESSION)' || failed="$$failed router-routed-setup-repair"; \
  python3 scripts/route_reports.py violations "route violations, routed setup repair" $(REVB_ECO_SETUP_LOG) \
    --session '$(REVB_ECO_SESSION)' || failed="$$failed violations-routed-setup-repair";

check-congestion-revb: scripts/check_congestion.tcl scripts/route_reports.py
	$(call need_files,congestion revision B,$(REVB_BUILD)/results/4_cts.odb $(REVB_BUILD)/results/5_1_grt.odb $(REVB_ROUTE_DB) \
	  $(REVB_LOGS)/5_1_grt.log $(REVB_LOGS)/5_2_route.log $(REVB_LOGS)/5_4_eco.log $(REVB_ECO_SETUP_LOG) \
	  $(REVB_BUILD)/reports/5_route_drc.rpt)
	@mkdir -p $(REVB_CONGESTION_DIR)/repair
	@dir=$(REVB_CONGESTION_DIR); failed=; \
	$(MAKE) --no-print-directory check-congestion CONGESTION_DB=$(REVB_BUILD)/results/5_1_grt.odb \
	  CONGESTION_DIR=$$dir/global_route || failed="$$failed global-route"; \
	STAGE_DB=$(REVB_ROUTE_DB) ROUTED_AS_IS=1 FASTROUTE_TCL=$(FLOW_FASTROUTE_TCL) \
	MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(FLOW_MIN_CLK_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) SIGNAL_GRID_FILE=$$dir/repair/signal_grid.txt \
	CONGESTION_GRID_TCL=flow/ilv_top/congestion_grid.tcl \
	  timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/check_congestion.tcl > $$dir/repair/check.log 2>&1 \
	  || failed="$$failed after-repair"; \
	grep -E '^(layer|M[0-9]|PASS|FAIL) ' $$dir/repair/check.log \
	  | sed -E 's/^(PASS|FAIL) congestion:/\1 congestion after the hold repair:/' \
	  | grep . || { tail -3 $$dir/repair/check.log; echo "FAIL congestion after the hold repair: no result"; \
	                failed="$$failed after-repair"; }; \
	python3 scripts/route_reports.py overflow "router overflow, global route" $(REVB_LOGS)/5_1_grt.log \
	  --newer-than $(REVB_BUILD)/results/4_cts.odb \
	  --reports $$(sed -n 's/^global_route .*-congestion_report_file \([^ ]*\).*/\1/p' $(REVB_LOGS)/5_1_grt.log) \
	  || failed="$$failed router-global-route"; \
	python3 scripts/route_reports.py overflow "router overflow, setup repair" $(REVB_LOGS)/5_2_route.log \
	  --session '$(REVB_SETUP_SESSION)' || failed="$$failed router-setup-repair"; \
	python3 scripts/route_reports.py overflow "router overflow, hold repair" $(REVB_LOGS)/5_4_eco.log \
	  --session '$(REVB_REPAIR_SESSION)' || failed="$$failed router-hold-repair"; \
	python3 scripts/route_reports.py violations "route violations, detailed route" $(REVB_LOGS)/5_2_route.log \
	  --drc-report $(REVB_BUILD)/reports/5_route_drc.rpt || failed="$$failed violations-route"; \
	python3 scripts/route_reports.py violations "route violations, hold repair" $(REVB_LOGS)/5_4_eco.log \
	  --session '$(REVB_REPAIR_SESSION)' || failed="$$failed violations-hold-repair"; \
	$(if $(REVB_ECO_SETUP_LOG),$(REVB_ECO_SETUP_CHECKS)) \
	if [ -n "$$failed" ]; then echo "FAIL congestion revision B:$$failed"; exit 1; fi; \
	echo "PASS congestion revision B: no gcell over, no router overflow and no route violation"

endif

# ============================================================================
# Dry mappings of the likely changes
# ============================================================================
# (a) the version 2 change again, taken from the ECO's routed top, (b) the
# frame controller fix, (c) a new control bit on the spares that (a) leaves
# and (d) a changed ID on those that (a) and (c) leave
REVB_MAPPING_DIR ?= $(REVB_CHECKS_DIR)/mapping
REVB_CONTROL_BIT ?= 3
REVB_ID          ?= 0x494C5603 0x494C5604

check-spare-mapping-revb: scripts/spare_mapping.py scripts/spare_fix_mapping.py scripts/spare_change_mapping.py
	$(call need_files,spare mapping revision B,$(SPARE_MAPPING_ECO) $(REVB_DEF) $(REVB_SPARES))
	@mkdir -p $(REVB_MAPPING_DIR)
	@dir=$(REVB_MAPPING_DIR); failed=; rm -f $$dir/*.tsv $$dir/*.log; \
	python3 scripts/spare_mapping.py --reach $(SPARE_REACH) --table $$dir/a.tsv \
	  $(SPARE_MAPPING_ECO) $(REVB_DEF) $(REVB_SPARES) > $$dir/a.log 2>&1 || failed="$$failed a"; \
	python3 scripts/spare_fix_mapping.py --reach $(SPARE_REACH) --table $$dir/b.tsv \
	  $(REVB_DEF) $(REVB_SPARES) > $$dir/b.log 2>&1 || failed="$$failed b"; \
	if [ -f $$dir/a.tsv ]; then \
	  python3 scripts/spare_change_mapping.py control-bit --bit $(REVB_CONTROL_BIT) --reach $(SPARE_REACH) \
	    --taken $$dir/a.tsv --table $$dir/c.tsv $(REVB_DEF) $(REVB_SPARES) > $$dir/c.log 2>&1 || failed="$$failed c"; \
	else \
	  echo "FAIL new control bit: (a) wrote no table of the spares that it takes" > $$dir/c.log; failed="$$failed c"; \
	fi; \
	if [ -f $$dir/a.tsv ] && [ -f $$dir/c.tsv ]; then \
	  python3 scripts/spare_change_mapping.py id --id-from $(word 1,$(REVB_ID)) --id-to $(word 2,$(REVB_ID)) \
	    --reach $(SPARE_REACH) --taken $$dir/a.tsv --taken $$dir/c.tsv --table $$dir/d.tsv \
	    $(REVB_DEF) $(REVB_SPARES) > $$dir/d.log 2>&1 || failed="$$failed d"; \
	else \
	  echo "FAIL changed ID: (a) or (c) wrote no table of the spares that it takes" > $$dir/d.log; failed="$$failed d"; \
	fi; \
	for change in a b c d; do \
	  echo "---- ($$change)"; cat $$dir/$$change.log; \
	  grep -qE '^(PASS|FAIL) ' $$dir/$$change.log \
	    || { echo "FAIL spare mapping revision B: no result in $$dir/$$change.log"; failed="$$failed $$change"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL spare mapping revision B: changes$$failed"; exit 1; fi; \
	echo "PASS spare mapping revision B: changes a b c d mapped within $(SPARE_REACH) um"
