# ----------------------------------------------------------------------------
# pairing.mk : frame pairing cases without the fixes they cover
# ----------------------------------------------------------------------------
PAIRING_DIR        ?= $(CHECKS)/pairing_unrepaired
PAIRING_JSON        = designs/ilv_top_revb.json
PAIRING_PATCHES     = eco/counter_clear.patch eco/freeze_counters.patch tests/frame_pairing_bench.patch
PAIRING_CASES       = A B1 B2 B3
LOCK_LOSS_DIR      ?= $(CHECKS)/lock_loss_unmended
LOCK_LOSS_PATCHES   = eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch \
                      tests/frame_pairing_bench.patch
LOCK_LOSS_CASES     = C1
RELOCK_DIR         ?= $(CHECKS)/relock_unmended
RELOCK_PATCHES      = eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch \
                      eco/lock_loss.patch tests/frame_pairing_bench.patch
RELOCK_CASES        = D1 D2
REENABLE_DIR       ?= $(CHECKS)/reenable_unmended
REENABLE_PATCHES    = eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch \
                      eco/lock_loss.patch eco/missed_markers.patch tests/frame_pairing_bench.patch
REENABLE_CASES      = E1

.PHONY: check-pairing check-lock-loss check-relock check-reenable

# $(call pairing_source,DIR,PATCHES): revision B's description and a copy of
# rtl/ and tb/ in DIR with the patches applied in order
define pairing_source
@rm -rf $(1)
@mkdir -p $(1)/src
@cp -r rtl tb $(1)/src/
@cd $(1)/src && for patch in $(2); do \
	  patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
@python3 -c 'import json, os, sys; text = open(sys.argv[1]).read(); \
	  top = json.loads(text); prefix = os.path.dirname(os.path.dirname(top["bench"]["files"][0])); \
	  open(sys.argv[3], "w").write(text.replace(prefix + "/", sys.argv[2].rstrip("/") + "/"))' \
	  $(PAIRING_JSON) $(1)/src $(1)/design.json
endef

# Revision B's sources with the pairing cases in the testbench but without
# the repair of the frame controller. Each case must fail there with its own
# message, which shows that the cases see the fault they were written for.
# The bench is compiled without optimization, in under a minute where the
# optimized build of its largest function takes over twenty, since the runs
# only need to fail.
check-pairing: $(PAIRING_PATCHES)
	$(call pairing_source,$(PAIRING_DIR),$(PAIRING_PATCHES))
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

# The repair without its lock loss cut, which cuts a set a fixed time after
# a lane's lock flag falls. Part C1 of case C, in F2 with the lane that
# loses its lock 4 lane cycles ahead, must fail there with its own message.
# In F1 the same lead is lost or delivered by the phase of the lock flag's
# synchronizer, so C2 and the trials are not required to fail.
check-lock-loss: $(LOCK_LOSS_PATCHES)
	$(call pairing_source,$(LOCK_LOSS_DIR),$(LOCK_LOSS_PATCHES))
	@if DESIGN_JSON=$(LOCK_LOSS_DIR)/design.json BENCH_BUILD=$(LOCK_LOSS_DIR)/tb BENCH_OPT=-O0 sh tests/run_bench.sh \
	     > $(LOCK_LOSS_DIR)/bench.txt 2>&1; then \
	  echo "FAIL lock loss cases: every run passed on the repair without its lock loss cut"; exit 1; fi
	@failures=0; for part in $(LOCK_LOSS_CASES); do \
	  if grep -h -m1 "BENCH FAIL.*case C $$part[: ]" $(LOCK_LOSS_DIR)/tb/verilator/*.log; then \
	    echo "PASS lock loss case C $$part: fails on the repair without its lock loss cut, as it must"; \
	  else \
	    echo "FAIL lock loss case C $$part: no failure on the repair without its lock loss cut"; \
	    failures=$$((failures + 1)); \
	  fi; \
	done; test $$failures -eq 0

# The repair and its lock loss cut without the mend for missed markers, on
# which a lane that left LOCKED through missed markers and took a marker
# again before its head was seen empty stays marked lost. Parts D1 and D2 of
# case D, at the end of the markers run, must fail there with their own
# messages; the other runs are left out.
check-relock: $(RELOCK_PATCHES)
	$(call pairing_source,$(RELOCK_DIR),$(RELOCK_PATCHES))
	@python3 -c 'import json, sys; top = json.load(open(sys.argv[1])); \
	  top["bench"]["plusargs"] = [run for run in top["bench"]["plusargs"] if run.split()[0] == "+test=markers"]; \
	  json.dump(top, open(sys.argv[1], "w"), indent=2)' $(RELOCK_DIR)/design.json
	@if DESIGN_JSON=$(RELOCK_DIR)/design.json BENCH_BUILD=$(RELOCK_DIR)/tb BENCH_OPT=-O0 sh tests/run_bench.sh \
	     > $(RELOCK_DIR)/bench.txt 2>&1; then \
	  echo "FAIL relock cases: every run passed on the lock loss cut without its mend"; exit 1; fi
	@failures=0; for part in $(RELOCK_CASES); do \
	  if grep -h -m1 "BENCH FAIL.*case D $$part[: ]" $(RELOCK_DIR)/tb/verilator/*.log; then \
	    echo "PASS relock case D $$part: fails on the lock loss cut without its mend, as it must"; \
	  else \
	    echo "FAIL relock case D $$part: no failure on the lock loss cut without its mend"; \
	    failures=$$((failures + 1)); \
	  fi; \
	done; test $$failures -eq 0

# The repair, its lock loss cut and the mend for missed markers, without the
# mend for a lane enabled again, on which a lane disabled and enabled again
# that takes a marker before its head is seen empty stays marked lost. Part
# E1 of case E, at the end of the markers run, must fail there with its own
# message; the other runs are left out.
check-reenable: $(REENABLE_PATCHES)
	$(call pairing_source,$(REENABLE_DIR),$(REENABLE_PATCHES))
	@python3 -c 'import json, sys; top = json.load(open(sys.argv[1])); \
	  top["bench"]["plusargs"] = [run for run in top["bench"]["plusargs"] if run.split()[0] == "+test=markers"]; \
	  json.dump(top, open(sys.argv[1], "w"), indent=2)' $(REENABLE_DIR)/design.json
	@if DESIGN_JSON=$(REENABLE_DIR)/design.json BENCH_BUILD=$(REENABLE_DIR)/tb BENCH_OPT=-O0 sh tests/run_bench.sh \
	     > $(REENABLE_DIR)/bench.txt 2>&1; then \
	  echo "FAIL re-enable cases: every run passed on the lock loss cut without the mend for a lane enabled again"; exit 1; fi
	@failures=0; for part in $(REENABLE_CASES); do \
	  if grep -h -m1 "BENCH FAIL.*case E $$part[: ]" $(REENABLE_DIR)/tb/verilator/*.log; then \
	    echo "PASS re-enable case E $$part: fails on the lock loss cut without the mend for a lane enabled again, as it must"; \
	  else \
	    echo "FAIL re-enable case E $$part: no failure on the lock loss cut without the mend for a lane enabled again"; \
	    failures=$$((failures + 1)); \
	  fi; \
	done; test $$failures -eq 0
