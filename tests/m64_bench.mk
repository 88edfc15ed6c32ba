# ----------------------------------------------------------------------------
# m64_bench.mk : pin checks and mutants of the SRAM halves
# ----------------------------------------------------------------------------
M64_BENCH_DIR          ?= $(CHECKS)/m64_bench
M64_BENCH_JSON          = designs/ilv_top_m64.json
M64_BENCH_CONFIG       ?= flow/ilv_top_m64/config.mk
M64_BENCH_SOURCE       ?= build/ilv_top_m64/src
M64_BENCH_REVB_JSON     = designs/ilv_top_revb.json
M64_BENCH_REVB_CONFIG  ?= flow/ilv_top_revb/config.mk
M64_BENCH_REVB_SOURCE  ?= build/ilv_top_revb/src
M64_BENCH_JOBS         ?= 4

.PHONY: m64-bench-source check-pins-m64 check-mutants-m64

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The derivative's copy of rtl/ and tb/ comes from its configuration and must
# hold the bench patch. Revision B's copy is taken again with the bench patch
# alone, so that the monitors of the halves also run on one 256x128 a bank.
# With a configuration empty, its source folder is taken as it stands. Each
# description is written again to name the copy that runs.
M64_BENCH_REVB_COPY = $(M64_BENCH_DIR)/revb_src

# $(call m64_bench_design,JSON,SOURCE,OUTPUT)
m64_bench_design = python3 -c 'import json, os, sys; text = open(sys.argv[1]).read(); \
  top = json.loads(text); prefix = os.path.dirname(os.path.dirname(top["bench"]["files"][0])); \
  open(sys.argv[3], "w").write(text.replace(prefix + "/", sys.argv[2].rstrip("/") + "/"))' $(1) $(2) $(3)

m64-bench-source:
ifneq ($(M64_BENCH_CONFIG),)
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=$(M64_BENCH_CONFIG) > /dev/null
endif
ifneq ($(M64_BENCH_REVB_CONFIG),)
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=$(M64_BENCH_REVB_CONFIG) > /dev/null
endif
	@for file in rtl/ilv_sram_2x256x64.sv tb/models/fakeram_256x64.sv tb/ilv_pin_monitors.sv; do \
	  test -f $(M64_BENCH_SOURCE)/$$file || \
	    { echo "FAIL m64 sources: no $(M64_BENCH_SOURCE)/$$file, so the copy lacks the memory or the bench patch"; exit 1; }; \
	done
	@rm -rf $(M64_BENCH_REVB_COPY)
	@mkdir -p $(M64_BENCH_REVB_COPY)
	@cp -r $(M64_BENCH_REVB_SOURCE)/rtl $(M64_BENCH_REVB_SOURCE)/tb $(M64_BENCH_REVB_COPY)/
	@test ! -f $(M64_BENCH_REVB_COPY)/rtl/ilv_sram_2x256x64.sv || \
	  { echo "FAIL m64 sources: $(M64_BENCH_REVB_SOURCE) holds the memory patch"; exit 1; }
	@test ! -f $(M64_BENCH_REVB_COPY)/tb/ilv_pin_monitors.sv || \
	  { echo "FAIL m64 sources: $(M64_BENCH_REVB_SOURCE) holds the bench patch already"; exit 1; }
	@cd $(M64_BENCH_REVB_COPY) && patch -p1 -s --no-backup-if-mismatch < $(abspath tests/m64_bench.patch) || \
	  { echo "FAIL m64 sources: the bench patch does not apply to $(M64_BENCH_REVB_SOURCE)"; exit 1; }
	@$(call m64_bench_design,$(M64_BENCH_JSON),$(M64_BENCH_SOURCE),$(M64_BENCH_DIR)/m64.json)
	@$(call m64_bench_design,$(M64_BENCH_REVB_JSON),$(M64_BENCH_REVB_COPY),$(M64_BENCH_DIR)/revb.json)

# ----------------------------------------------------------------------------
# Pin checks
# ----------------------------------------------------------------------------
# Every run of the derivative and of revision B must pass. The bad inputs
# run the workload alone, in build folders of their own: each copy with the
# other top's monitor count must fail the start check, and a derivative
# whose high halves write at every access must fail the comparison of the
# halves while the testbench itself passes.
M64_BENCH_PINS      = PIN_JOBS=$(M64_BENCH_JOBS) sh tests/run_pin_checks.sh
M64_BENCH_BAD_WRITE = $(M64_BENCH_DIR)/high_write_stuck/rtl

# $(call m64_bench_bad,TITLE,OUTPUT,MESSAGE): the workload of a bad input must
# fail with MESSAGE, and the testbench's own verdict must be BENCH PASS
define m64_bench_bad
	log=$$(sed -n 's/^pin checks: .* logs in //p' $(2))/test=workload.log; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL pin checks, $(1): the workload passes"; failures=$$((failures + 1)); \
	elif [ -f "$$log" ] && grep -qE '$(3)' "$$log" && grep -qx 'BENCH PASS' "$$log"; then \
	  echo "PASS pin checks, $(1): the workload fails, as it must"; \
	  grep -m1 -E '$(3)' "$$log" | sed 's/^/    /'; \
	else \
	  echo "FAIL pin checks, $(1): the workload fails, but not on the pin check expected"; \
	  failures=$$((failures + 1)); \
	fi
endef

check-pins-m64: m64-bench-source
	@failures=0; \
	for top in m64 revb; do \
	  status=0; DESIGN_JSON=$(M64_BENCH_DIR)/$$top.json PIN_BUILD=$(M64_BENCH_DIR)/pins $(M64_BENCH_PINS) \
	    > $(M64_BENCH_DIR)/$$top.txt 2>&1 || status=$$?; \
	  title=$$(echo $$top | sed 's/^m64$$/the derivative/; s/^revb$$/revision B/'); \
	  sed 's/^/    /' $(M64_BENCH_DIR)/$$top.txt; \
	  if [ $$status -eq 0 ]; then echo "PASS pin checks of the halves on $$title, every run"; \
	  else echo "FAIL pin checks of the halves on $$title"; failures=$$((failures + 1)); fi; \
	done; \
	status=0; DESIGN_JSON=$(M64_BENCH_DIR)/m64.json PIN_BUILD=$(M64_BENCH_DIR)/pins_bad PIN_PLUSARGS=+pin_sram_halves=1 \
	  $(M64_BENCH_PINS) "" workload > $(M64_BENCH_DIR)/m64_one_monitor.txt 2>&1 || status=$$?; \
	$(call m64_bench_bad,derivative with one monitor a bank,$(M64_BENCH_DIR)/m64_one_monitor.txt,2 monitors on the SRAMs of bank 0); \
	status=0; DESIGN_JSON=$(M64_BENCH_DIR)/revb.json PIN_BUILD=$(M64_BENCH_DIR)/pins_bad PIN_PLUSARGS=+pin_sram_halves=2 \
	  $(M64_BENCH_PINS) "" workload > $(M64_BENCH_DIR)/revb_two_monitors.txt 2>&1 || status=$$?; \
	$(call m64_bench_bad,revision B with two monitors a bank,$(M64_BENCH_DIR)/revb_two_monitors.txt,0 on the high half of bank 0); \
	rm -rf $(M64_BENCH_BAD_WRITE); mkdir -p $(M64_BENCH_BAD_WRITE); cp $(M64_BENCH_SOURCE)/rtl/*.sv $(M64_BENCH_BAD_WRITE)/; \
	sed -i "/u_ram_high (/,/);/ s/\.we_in   (we_in)/.we_in   (1'b1)/" $(M64_BENCH_BAD_WRITE)/ilv_sram_2x256x64.sv; \
	if [ "$$(grep -c "we_in   (1'b1)" $(M64_BENCH_BAD_WRITE)/ilv_sram_2x256x64.sv)" -ne 1 ]; then \
	  echo "FAIL pin checks, high halves' write enable at 1: not applied"; failures=$$((failures + 1)); \
	else \
	  status=0; DESIGN_JSON=$(M64_BENCH_DIR)/m64.json PIN_BUILD=$(M64_BENCH_DIR)/pins_bad $(M64_BENCH_PINS) $(M64_BENCH_BAD_WRITE) workload \
	    > $(M64_BENCH_DIR)/m64_high_write_stuck.txt 2>&1 || status=$$?; \
	  $(call m64_bench_bad,high halves' write enable at 1,$(M64_BENCH_DIR)/m64_high_write_stuck.txt,bank [0-7] halves differ); \
	fi; \
	test $$failures -eq 0

# ----------------------------------------------------------------------------
# Mutants of the halves
# ----------------------------------------------------------------------------
check-mutants-m64: m64-bench-source tests/run_m64_mutants.sh tests/m64_mutants.txt
	@MUTANT_SOURCE=$(M64_BENCH_SOURCE) MUTANT_BUILD=$(M64_BENCH_DIR)/mutants PIN_JOBS=$(M64_BENCH_JOBS) \
	  sh tests/run_m64_mutants.sh
