# ----------------------------------------------------------------------------
# tools.mk : tool commands and the rules that call them
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH_EXE  := gatesyn
PNR_EXE    := /usr/local/bin/laypnr
EQUIV_EXE  := eqcheck
SIM_EXE    := poppy
SIM_THREADS = 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The run writes into its own folder, and the Makefile replaces synth.v only
# when its text changes, so a rerun with equal results leaves the layout alone.
$(BUILD)/synth/synth.v: $(BUILD)/synth.inputs tools/synth.tcl
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	DESIGN_NAME='$(FLOW_DESIGN_NAME)' VERILOG_FILES='$(abspath $(FLOW_VERILOG_FILES))' \
	SDC_FILE='$(abspath $(FLOW_SDC_FILE))' LIB_FILES='$(FLOW_LIB_FILES)' \
	DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) \
	TIEHI_CELL_AND_PORT='$(FLOW_TIEHI_CELL_AND_PORT)' TIELO_CELL_AND_PORT='$(FLOW_TIELO_CELL_AND_PORT)' \
	$(SYNTH_EXE) tools/synth.tcl $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses symbolic links and inputs in its working folder, so it runs
# in the real build folder with its inputs one level below.
EQUIV_WORK = $(BUILD)/equiv
EQUIV_DIR  = $(realpath $(BUILD))/equiv

$(EQUIV_WORK)/pass: $(EQUIV_WORK)/in/placed.v $(BUILD)/synth/synth.v tools/eqcheck.yaml
	rm -f $@
	cd $(EQUIV_DIR) && $(SYNTH_EXE) ref --top $(FLOW_DESIGN_NAME) --threads $(NUM_CORES) \
	  $(addprefix --lib ,$(FLOW_LIB_FILES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings in/ref.found -o in/ref.v $(abspath $(FLOW_VERILOG_FILES)) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(FLOW_DESIGN_NAME)|g' -e 's|@THREADS@|$(NUM_CORES)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(FLOW_LIB_FILES),'$(lib)',)|" -e 's|,\]|]|' \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|" -e 's|,\]|]|' \
	    tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Simulation of the project's own checks
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,DEFINES,PLUSARGS,LOG,NETLIST): four states
# from X on SIM_THREADS threads. A netlist run (NETLIST not empty) leaves out
# the cells' specify blocks, so it is zero-delay but for the 10 ps that the
# check models give every flop and latch output.
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps $(if $(6),-nospecify) \
           $(addprefix -D,$(3)) -f $(1) --top $(2) $(4) > $(5) 2>&1

# $(call simulate_dump,FILE_LIST,TOP,DEFINES,PLUSARGS,LOG,VCD,ZERO_START): a
# zero-delay netlist run as above that dumps every net to VCD for the power
# analysis. The build threads are pinned too, since the dump writer runs on
# them. With ZERO_START not empty, every flop cell starts at 0 in place of X.
simulate_dump = $(SIM_EXE) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
                $(if $(7),-initreg 0) $(addprefix -D,$(3)) -f $(1) --top $(2) $(4) -vcd $(6) > $(5) 2>&1

# $(call simulate_sdf,FILE_LIST,TOP,DEFINES,PLUSARGS,LOG,SCOPE=SDF ...,DELAYS,VIOLATIONS,PORT_WIRES):
# a netlist run with the cells' specify blocks, every SDF file annotated on
# its scope at its DELAYS values (min or max, min if empty). Timing checks
# are reported and do not act, and with VIOLATIONS given each one is listed
# in that file. With PORT_WIRES not empty, the wires that end on a scope's
# own output ports are annotated too.
simulate_sdf = $(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps $(addprefix -sdf $(or $(7),min):,$(6)) \
               $(if $(8),-tchk_report $(8)) $(if $(9),-sdf_port_wires) \
               $(addprefix -D,$(3)) -f $(1) --top $(2) $(4) > $(5) 2>&1

# $(call simulate_sdf_result,LOG,FILES,BENCH_LOG): the annotation and timing
# check summary of a simulate_sdf run, one line each. It fails unless FILES
# SDF files were annotated in full and the checks were reported, and writes
# the testbench's own lines to BENCH_LOG.
simulate_sdf_result = \
  sed -nE 's/^\[sdf\] .*\/([^/ ]*) \(([A-Za-z]*), scope ([^)]*)\): cells ([0-9/]*).*INTERCONNECT\/PORT ([0-9]*) \(([0-9]*) applied.*/    \1 on \3 (\2): cells \4, wires \6 of \5/p' $(1); \
  sed -n 's/^\[tchk\] timing checks ([^)]*): /    timing checks: /p' $(1); \
  grep -v -e '^\[sdf\]' -e '^\[tchk\]' -e '^$(SIM_EXE): ' $(1) > $(3); \
  test "$$(grep '^\[sdf\]' $(1) | grep -c '(0 not found, 0 CELLTYPE mismatch).*, 0 unresolved)')" -eq $(2) && \
  ! grep -q 'entries were not applied' $(1) && grep -q '^\[tchk\]' $(1)

# ----------------------------------------------------------------------------
# Testbench in the simulator
# ----------------------------------------------------------------------------
.PHONY: bench-sim
bench-sim:
	tests/run_bench.sh tools/poppy_bench.sh
