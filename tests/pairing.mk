# ----------------------------------------------------------------------------
# pairing.mk : frame pairing cases on the unrepaired frame controller
# ----------------------------------------------------------------------------
PAIRING_DIR     ?= $(CHECKS)/pairing_unrepaired
PAIRING_JSON     = designs/ilv_top_revb.json
PAIRING_PATCHES  = eco/counter_clear.patch eco/freeze_counters.patch tests/frame_pairing_bench.patch
PAIRING_CASES    = A B1 B2 B3

.PHONY: check-pairing

# Revision B's sources with the pairing cases in the testbench but without
# the repair of the frame controller. Each case must fail there with its own
# message, which shows that the cases see the fault they were written for.
# The bench is compiled without optimization, in under a minute where the
# optimized build of its largest function takes over twenty, since the runs
# only need to fail.
check-pairing: $(PAIRING_PATCHES)
	@rm -rf $(PAIRING_DIR)
	@mkdir -p $(PAIRING_DIR)/src
	@cp -r rtl tb $(PAIRING_DIR)/src/
	@cd $(PAIRING_DIR)/src && for patch in $(PAIRING_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	@python3 -c 'import json, os, sys; text = open(sys.argv[1]).read(); \
	  top = json.loads(text); prefix = os.path.dirname(os.path.dirname(top["bench"]["files"][0])); \
	  open(sys.argv[3], "w").write(text.replace(prefix + "/", sys.argv[2].rstrip("/") + "/"))' \
	  $(PAIRING_JSON) $(PAIRING_DIR)/src $(PAIRING_DIR)/design.json
	@if DESIGN_JSON=$(PAIRING_DIR)/design.json BENCH_BUILD=$(PAIRING_DIR)/tb BENCH_OPT=-O0 sh tests/run_bench.sh \
	     > $(PAIRING_DIR)/bench.txt 2>&1; then \
	  echo "FAIL pairing cases: every run passed on the unrepaired frame controller"; exit 1; fi
	@failures=0; for case in $(PAIRING_CASES); do \
	  if grep -h -m1 "BENCH FAIL.*case $$case[: ]" $(PAIRING_DIR)/tb/verilator/*.log; then \
	    echo "PASS pairing case $$case: fails on the unrepaired frame controller, as it must"; \
	  else \
	    echo "FAIL pairing case $$case: no failure on the unrepaired frame controller"; failures=$$((failures + 1)); \
	  fi; \
	done; test $$failures -eq 0
