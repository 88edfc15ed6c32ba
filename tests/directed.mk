# ----------------------------------------------------------------------------
# directed.mk : directed cases of the counter read and SRAM writes
# ----------------------------------------------------------------------------
DIRECTED_DIR     = $(CHECKS)/directed
DIRECTED_V3      = build/ilv_top_meco1/src
DIRECTED_TOP     = build/ilv_top_meco1/results/6_final.v
DIRECTED_LANE    = build/ilv_lane_spare/results/6_final.v
DIRECTED_RUN     = +test=workload +period_ns=1
DIRECTED_AFTER   = +read_edge_expect=after
DIRECTED_BEFORE  = +read_edge_expect=before

.PHONY: check-read-edge check-read-edge-netlist check-read-edge-sdf check-write-count

# ----------------------------------------------------------------------------
# Counter read at its increment edge
# ----------------------------------------------------------------------------
# The RTL returns the count after the increment, as every zero-delay run does.
# The same run expecting the count before must fail, and only at the reads
# loaded at the increment edge.
DIRECTED_RTL_DIR = $(DIRECTED_DIR)/read_edge_rtl

check-read-edge:
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=flow/ilv_top_meco1/config.mk > /dev/null
	@mkdir -p $(DIRECTED_RTL_DIR)
	@sh tests/run_directed.sh $(DIRECTED_V3) $(DIRECTED_RTL_DIR) after before > $(DIRECTED_RTL_DIR)/runs.txt 2>&1 || true
	@cat $(DIRECTED_RTL_DIR)/runs.txt
	@status=0; log=$(DIRECTED_RTL_DIR)/before.log; \
	if grep -q '^PASS read edge, after expected' $(DIRECTED_RTL_DIR)/runs.txt; then \
	  echo "PASS read edge: version 3 RTL returns the count after the increment"; \
	else echo "FAIL read edge: version 3 RTL does not pass expecting the count after"; status=1; fi; \
	edge_fails=$$(grep -c 'read loaded at the increment edge returned' $$log 2>/dev/null || true); \
	all_fails=$$(grep -c '^READ EDGE FAIL' $$log 2>/dev/null || true); \
	if grep -q '^FAIL read edge, before expected' $(DIRECTED_RTL_DIR)/runs.txt && grep -qx 'BENCH PASS' $$log && \
	   [ "$${edge_fails:-0}" -ge 1 ] && [ "$$edge_fails" = "$$all_fails" ]; then \
	  echo "PASS read edge: version 3 RTL fails expecting the count before, at $$edge_fails increment edges"; \
	else echo "FAIL read edge: version 3 RTL does not fail expecting the count before, or fails elsewhere"; status=1; fi; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# The same case on the routed version 3 netlists
# ----------------------------------------------------------------------------
# Judged on the case's own summary and the simulator's exit. The testbench's
# own verdict is printed beside it and not judged, because fec_data carries
# unknown bits in these netlist runs and fails the testbench's data checks.
define directed_result
	status=$(1); log=$(2); \
	grep -E '\] read edge: frame|^READ EDGE FAIL' $$log || true; \
	echo "  testbench: $$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)' $$log | tail -1)"; \
	summary=$$(grep -m1 '^read edge: ' $$log || true); \
	if [ -z "$$summary" ]; then echo "FAIL read edge on $(3): no result (exit $$status)"; exit 1; fi; \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q ', $(4) expected, 0 failures$$' && \
	   ! echo "$$summary" | grep -q '^read edge: 0 '; then \
	  echo "PASS read edge on $(3): $$summary"; \
	else echo "FAIL read edge on $(3): $$summary, exit $$status"; exit 1; fi
endef

# Zero-delay, but for the 10 ps that the check models give flop outputs
DIRECTED_NETLIST_DIR = $(DIRECTED_DIR)/read_edge_netlist
DIRECTED_NETLIST_SIM = $(call simulate,$(DIRECTED_NETLIST_DIR)/files.f,ilv_tb,,$(DIRECTED_RUN) $(DIRECTED_AFTER), \
                         $(DIRECTED_NETLIST_DIR)/sim.log,final)

check-read-edge-netlist: $(CHECKS)/models/cells.f
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=flow/ilv_top_meco1/config.mk > /dev/null
	$(call need_files,read edge on the netlist,$(DIRECTED_TOP) $(DIRECTED_LANE))
	@mkdir -p $(DIRECTED_NETLIST_DIR)
	@{ cat $<; realpath $(FLOW_PLATFORM_DIR)/verilog/fakeram_256x128.v $(DIRECTED_LANE) $(DIRECTED_TOP) \
	   $(DIRECTED_V3)/tb/ilv_model_pkg.sv $(DIRECTED_V3)/tb/ilv_tb.sv tests/ilv_read_edge.sv; } \
	  > $(DIRECTED_NETLIST_DIR)/files.f
	@status=0; timeout 1800 $(DIRECTED_NETLIST_SIM) || status=$$?; \
	$(call directed_result,$$status,$(DIRECTED_NETLIST_DIR)/sim.log,the zero-delay netlist,after)

# With the cell and wire delays of the fast corner, annotated from SDF at
# their min values. The top's SDF loses its rows for the lane instances,
# whose own netlists carry the lane's SDF. The cells are the kit's models
# without the 10 ps above.
DIRECTED_SDF_DIR  = $(DIRECTED_DIR)/read_edge_sdf
DIRECTED_TOP_DB   = build/ilv_top_meco1/results/6_final
DIRECTED_LANE_DB  = build/ilv_lane_spare/results/6_final
DIRECTED_CELL_FF  = $(filter-out %/fakeram_256x128.lib %/ilv_lane_FF.lib,$(FLOW_FAST_LIB_FILES))
DIRECTED_TOP_FF   = $(DIRECTED_CELL_FF) $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(abspath build/ilv_lane_spare/views_v2/ilv_lane_FF.lib)
DIRECTED_SDF_SCOPES = ilv_tb.dut=$(abspath $(DIRECTED_SDF_DIR))/top.sdf \
                      $(foreach lane,0 1 2 3,ilv_tb.dut.u_lane$(lane)=$(abspath $(DIRECTED_SDF_DIR))/lane.sdf)
DIRECTED_SDF_SIM    = $(call simulate_sdf,$(DIRECTED_SDF_DIR)/files.f,ilv_tb,,$(DIRECTED_RUN) $(DIRECTED_BEFORE), \
                        $(DIRECTED_SDF_DIR)/sim.log,$(DIRECTED_SDF_SCOPES))

DIRECTED_SDF_TCL = 'foreach library $$::env(CORNER_LIB_FILES) {' '  read_liberty $$library' '}' \
                   'read_db $$::env(STAGE_DB)' 'read_sdc $$::env(MODE_SDC)' 'set_propagated_clock [all_clocks]' \
                   'read_spef $$::env(SPEF)' 'write_sdf -divider . -digits 4 $$::env(SDF_FILE)'
DIRECTED_SDF_INPUTS = $(DIRECTED_TOP) $(DIRECTED_LANE) $(addprefix $(DIRECTED_TOP_DB).,odb spef) \
                      $(addprefix $(DIRECTED_LANE_DB).,odb spef) build/ilv_lane_spare/views_v2/ilv_lane_FF.lib

DIRECTED_LANE_CELLS = /^ \(CELL$$/ { cell = $$0; inside = 1; next } \
  inside { cell = cell "\n" $$0; if ($$0 ~ /^ \)$$/) { inside = 0; \
  if (cell !~ /CELLTYPE "ilv_lane"/) print cell }; next } { print }

check-read-edge-sdf:
	@test -n '$(value simulate_sdf)' || { echo "FAIL read edge with SDF: the simulator has no simulate_sdf rule"; exit 1; }
	$(call need_files,read edge with SDF,$(DIRECTED_SDF_INPUTS))
	@rm -rf $(DIRECTED_SDF_DIR)
	@mkdir -p $(DIRECTED_SDF_DIR)

# Delays of the fast corner
	@printf '%s\n' $(DIRECTED_SDF_TCL) > $(DIRECTED_SDF_DIR)/write_sdf.tcl
	@CORNER_LIB_FILES='$(DIRECTED_TOP_FF)' STAGE_DB=$(DIRECTED_TOP_DB).odb SPEF=$(DIRECTED_TOP_DB).spef \
	  MODE_SDC=constraints/ilv_top_f1.sdc SDF_FILE=$(DIRECTED_SDF_DIR)/top_full.sdf \
	  $(PNR_EXE) -exit -no_init -threads 1 $(DIRECTED_SDF_DIR)/write_sdf.tcl > $(DIRECTED_SDF_DIR)/top_sdf.log 2>&1 \
	  || { tail -5 $(DIRECTED_SDF_DIR)/top_sdf.log; echo "FAIL read edge with SDF: no SDF of the top"; exit 1; }
	@CORNER_LIB_FILES='$(DIRECTED_CELL_FF)' STAGE_DB=$(DIRECTED_LANE_DB).odb SPEF=$(DIRECTED_LANE_DB).spef \
	  MODE_SDC=constraints/ilv_lane_f1.sdc SDF_FILE=$(DIRECTED_SDF_DIR)/lane.sdf \
	  $(PNR_EXE) -exit -no_init -threads 1 $(DIRECTED_SDF_DIR)/write_sdf.tcl > $(DIRECTED_SDF_DIR)/lane_sdf.log 2>&1 \
	  || { tail -5 $(DIRECTED_SDF_DIR)/lane_sdf.log; echo "FAIL read edge with SDF: no SDF of the lane"; exit 1; }
	@awk '$(DIRECTED_LANE_CELLS)' $(DIRECTED_SDF_DIR)/top_full.sdf > $(DIRECTED_SDF_DIR)/top.sdf
	@cells=$$(grep -c '^ (CELL$$' $(DIRECTED_SDF_DIR)/top_full.sdf); \
	kept=$$(grep -c '^ (CELL$$' $(DIRECTED_SDF_DIR)/top.sdf); \
	if [ $$((cells - kept)) -ne 4 ] || grep -q 'CELLTYPE "ilv_lane"' $(DIRECTED_SDF_DIR)/top.sdf; then \
	  echo "FAIL read edge with SDF: $$((cells - kept)) cells taken from the top's SDF, 4 lanes expected"; exit 1; fi

# Kit models with their specify blocks
	@scripts/cell_models.sh $(FLOW_PLATFORM_DIR)/verilog/stdcell $(DIRECTED_SDF_DIR)/models
	@sed -i 's/buf #0.01 (/buf (/' $(DIRECTED_SDF_DIR)/models/*.v
	@! grep -l '#0.01' $(DIRECTED_SDF_DIR)/models/*.v \
	  || { echo "FAIL read edge with SDF: flop delay left in the models"; exit 1; }
	@{ cat $(DIRECTED_SDF_DIR)/models/cells.f; realpath $(FLOW_PLATFORM_DIR)/verilog/fakeram_256x128.v $(DIRECTED_LANE) \
	   $(DIRECTED_TOP) $(DIRECTED_V3)/tb/ilv_model_pkg.sv $(DIRECTED_V3)/tb/ilv_tb.sv tests/ilv_read_edge.sv; } \
	  > $(DIRECTED_SDF_DIR)/files.f

# Run
	@status=0; timeout 1800 $(DIRECTED_SDF_SIM) || status=$$?; \
	$(call directed_result,$$status,$(DIRECTED_SDF_DIR)/sim.log,the netlist with SDF of the fast corner,before)

# ----------------------------------------------------------------------------
# SRAM writes of sets cut by a lane reset
# ----------------------------------------------------------------------------
# Run counters cuts set 1 after 54 rows at the SRAM pins and after 55 in the
# model, so a total write count per bank (the rule before) disagrees there,
# while the writes of full sets agree. A design that drops the writes of
# rows 4 to 7 in every bank must fail the full-set count.
WRITE_COUNT_DIR = $(DIRECTED_DIR)/write_count
WRITE_COUNT_BAD = $(WRITE_COUNT_DIR)/dropped_write/rtl

check-write-count:
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=flow/ilv_top_meco1/config.mk > /dev/null
	@mkdir -p $(WRITE_COUNT_DIR)
	@status=0; \
	DESIGN_JSON=designs/ilv_top_meco1.json sh tests/run_pin_checks.sh "" counters > $(WRITE_COUNT_DIR)/good.txt 2>&1 || status=1; \
	log=$$(sed -n 's/^pin checks: .* logs in //p' $(WRITE_COUNT_DIR)/good.txt)/test=counters.log; \
	line=$$(grep '^test=counters ' $(WRITE_COUNT_DIR)/good.txt || true); \
	echo "$$line"; \
	if [ $$status -ne 0 ] || [ ! -f "$$log" ]; then echo "FAIL write count: run counters fails its pin checks"; exit 1; fi; \
	if grep -q 'set 1 cut after 55 rows in the model' "$$log" && grep -q 'set 1 cut after 54 rows at the SRAM pins' "$$log" && \
	   echo "$$line" | grep -qE '\(([0-9]+) in cut sets, the model ([0-9]+)\)' && \
	   ! echo "$$line" | grep -qE '\(([0-9]+) in cut sets, the model \1\)'; then \
	  echo "PASS write count: a set cut after 54 rows at the SRAM pins and 55 in the model, so the total per bank differs and the full sets agree"; \
	else echo "FAIL write count: the cut set of 54 and 55 rows is not seen"; exit 1; fi
	@rm -rf $(WRITE_COUNT_BAD)
	@mkdir -p $(WRITE_COUNT_BAD)
	@cp $(DIRECTED_V3)/rtl/*.sv $(WRITE_COUNT_BAD)/
	@sed -i 's/sram_we <= write_request;/sram_we <= write_request \& (write_address[7:2] != 6'"'"'d1);/' $(WRITE_COUNT_BAD)/ilv_bank_if.sv
	@grep -q "write_address\[7:2\] != 6'd1" $(WRITE_COUNT_BAD)/ilv_bank_if.sv || { echo "FAIL write count: mutant not applied"; exit 1; }
	@DESIGN_JSON=designs/ilv_top_meco1.json sh tests/run_pin_checks.sh $(WRITE_COUNT_BAD) workload > $(WRITE_COUNT_DIR)/bad.txt 2>&1 || true; \
	log=$$(sed -n 's/^pin checks: .* logs in //p' $(WRITE_COUNT_DIR)/bad.txt)/test=workload.log; \
	if [ -f "$$log" ] && grep -q 'writes of full sets' "$$log"; then \
	  echo "PASS write count: a design that drops rows 4 to 7 fails: $$(grep -m1 'writes of full sets' $$log | sed 's/^BENCH FAIL [0-9.]* ns: //')"; \
	else echo "FAIL write count: the dropped rows are not caught"; exit 1; fi
