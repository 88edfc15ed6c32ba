# ----------------------------------------------------------------------------
# m64.mk : tool commands of the memory derivative's checks
# ----------------------------------------------------------------------------
# Included by tests/m64_wrapper.mk after tools/tools.mk, whose commands
# (SYNTH_EXE, EQUIV_EXE, SIM_EXE) it uses. Every run here takes one thread.

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate_one,FILE_LIST,TOP,PLUSARGS,LOG): four states from X, with
# the run and its build on one thread each
simulate_one = $(SIM_EXE) sim --threads 1 --build-threads 1 --timescale 1ns/1ps \
               -f $(1) --top $(2) $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------
# $(call equiv_reference,FOLDER,NAME,FILES,BOX): the RTL in FILES as the
# reference FOLDER/in/NAME.v, with the module BOX, where given, as a black
# box whose ports go to FOLDER/in/NAME.v.boxes. Library cells (the SRAMs and
# the lane's view) are boxes in any case.
define equiv_reference
	@mkdir -p $(1)/in
	@$(SYNTH_EXE) ref --top $(FLOW_DESIGN_NAME) --threads 1 $(addprefix --lib ,$(FLOW_LIB_FILES)) \
	  $(addprefix --blackbox ,$(4)) --findings $(1)/in/$(2).found -o $(1)/in/$(2).v $(3) \
	  > $(1)/$(2)_ref.log 2>&1 || { tail -20 $(1)/$(2)_ref.log; echo "FAIL $(2): no reference"; exit 1; }
	@test -f $(1)/in/$(2).v.boxes || { echo "FAIL $(2): no list of boxes"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# $(call equiv_netlist,FOLDER,NAME,SYNTH_FOLDER): a netlist of the flow's
# synthesis and its stages, copied to FOLDER/in
define equiv_netlist
	@mkdir -p $(1)/in
	@test -f $(3)/synth.v && test -d $(3)/stages || { echo "FAIL $(2): no netlist and stages in $(3)"; exit 1; }
	@cp $(3)/synth.v $(1)/in/$(2).v
	@rm -rf $(1)/in/$(2)_stages
	@cp -r $(3)/stages $(1)/in/$(2)_stages
endef

# $(call equiv_copy,FOLDER,NAME,NEW_NAME): a copy of a netlist in FOLDER/in
# with its stages, for a faulty input
define equiv_copy
	@cp $(1)/in/$(2).v $(1)/in/$(3).v
	@rm -rf $(1)/in/$(3)_stages
	@cp -r $(1)/in/$(2)_stages $(1)/in/$(3)_stages
endef

# $(call equiv_synthesis,FOLDER,NAME,FILES,BOX_REFERENCE): the project's
# synthesis script on FILES on one thread, with the black boxes that the
# reference FOLDER/in/BOX_REFERENCE.v lists given as empty modules. The
# netlist is FOLDER/in/NAME.v with its stages beside it.
define equiv_synthesis
	@mkdir -p $(1)/in
	@rm -rf $(1)/$(2)_synth
	@cp $(1)/in/$(4).v.boxes $(1)/in/$(4)_boxes.v
	@DESIGN_NAME='$(FLOW_DESIGN_NAME)' VERILOG_FILES='$(abspath $(3) $(1)/in/$(4)_boxes.v)' \
	SDC_FILE='$(abspath $(FLOW_SDC_FILE))' LIB_FILES='$(FLOW_LIB_FILES)' \
	DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' NUM_CORES=1 \
	TIEHI_CELL_AND_PORT='$(FLOW_TIEHI_CELL_AND_PORT)' TIELO_CELL_AND_PORT='$(FLOW_TIELO_CELL_AND_PORT)' \
	  $(SYNTH_EXE) tools/synth.tcl $(1)/$(2)_synth > $(1)/$(2)_synth.log 2>&1 \
	  || { tail -20 $(1)/$(2)_synth.log; echo "FAIL $(2): synthesis failed"; exit 1; }
	@grep -h '\[FLOW-040\]' $(1)/$(2)_synth.log | sed 's/^Note: \[FLOW-040\] /    $(2): /; s/;.*//'
	$(call equiv_netlist,$(1),$(2),$(1)/$(2)_synth)
endef

# $(call equiv_rename_box,FOLDER,NETLIST,NEW_NETLIST,REFERENCE,NEW_REFERENCE):
# the netlist with the black box of REFERENCE renamed to that of
# NEW_REFERENCE. The two boxes must have the same ports in the same order,
# and the netlist exactly eight instances of the box.
define equiv_rename_box
	@old=$$(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' $(1)/in/$(4).v.boxes); \
	new=$$(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' $(1)/in/$(5).v.boxes); \
	if [ $$(echo $$old | wc -w) -ne 1 ] || [ $$(echo $$new | wc -w) -ne 1 ]; then \
	  echo "FAIL $(3): one box each expected, found '$$old' and '$$new'"; exit 1; fi; \
	grep -v 'generated-by' $(1)/in/$(4).v.boxes | sed "s/\b$$old\b/BOX/" > $(1)/$(4).ports; \
	grep -v 'generated-by' $(1)/in/$(5).v.boxes | sed "s/\b$$new\b/BOX/" > $(1)/$(5).ports; \
	cmp -s $(1)/$(4).ports $(1)/$(5).ports || { diff $(1)/$(4).ports $(1)/$(5).ports; \
	  echo "FAIL $(3): $$old and $$new differ in their ports"; exit 1; }; \
	sed "s/^\( *\)$$old /\1$$new /" $(1)/in/$(2).v > $(1)/in/$(3).v; \
	count=$$(grep -c "^ *$$new " $(1)/in/$(3).v); \
	if [ $$count -ne 8 ] || grep -q "\b$$old\b" $(1)/in/$(3).v; then \
	  echo "FAIL $(3): $$count instances of $$new, 8 expected, or $$old left"; exit 1; fi; \
	echo "    $(3): the 8 instances of $$old renamed to $$new, whose ports are the same"
	@rm -rf $(1)/in/$(3)_stages
	@cp -r $(1)/in/$(2)_stages $(1)/in/$(3)_stages
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# $(call equiv_prove,FOLDER,LABEL,GOLDEN,CANDIDATE,EXPECTED): the job of
# tools/eqcheck.yaml (mode settled, scan_en at 0, every clock) on one thread,
# for the reference FOLDER/in/GOLDEN.v and its boxes against the netlist
# FOLDER/in/CANDIDATE.v, guided by its stages. The recipe fails unless the
# exit is EXPECTED: 0 for equivalent, 1 for a difference shown. Any other
# exit, 2 (no answer) among them, fails either way.
define equiv_prove
	@test -n '$(CLOCK_PORTS)' || { echo "FAIL $(2): the configuration names no clock ports"; exit 1; }
	@work=$$(realpath $(1))/$(2); rm -rf $$work; mkdir -p $$work/in; \
	cp $(1)/in/$(3).v $(1)/in/$(3).v.boxes $(1)/in/$(4).v $$work/in/; \
	cp -r $(1)/in/$(4)_stages $$work/in/stages; \
	sed -e 's|in/ref.v.boxes|in/$(3).v.boxes|g' -e 's|in/ref.v|in/$(3).v|' -e 's|in/placed.v|in/$(4).v|' \
	    -e 's|@TOP@|$(FLOW_DESIGN_NAME)|g' -e 's|@THREADS@|1|g' \
	    -e "s|@LIBS@|$(foreach lib,$(FLOW_LIB_FILES),'$(lib)',)|" -e 's|,\]|]|' \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|" -e 's|,\]|]|' \
	    tools/eqcheck.yaml > $$work/job.yaml; \
	echo "report_json: report.json" >> $$work/job.yaml; \
	status=0; (cd $$work && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	verdict=$$(grep -m1 'Verdict: ' $$work/eqcheck.log | sed 's/.*Verdict: //; s/ (exit [0-9]*).*//'); \
	figures=$$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["counted"]; \
	  print("%s compare points (%s outputs, %s box input pins), %s and %s registers, %d s" % ( \
	        r["comparison"]["compare_points_compared"], c["outputs_compared"], c["box_pins_compared"], \
	        c["stores"][0], c["stores"][1], r["resources"]["wall_s"]))' $$work/report.json 2>/dev/null \
	  || echo "no figures in the report"); \
	line="$(2): $$verdict, exit $$status, $$figures"; \
	if [ $$status -eq $(5) ]; then echo "PASS $$line"; \
	else echo "FAIL $$line (only exit $(5) passes here), log $$work/eqcheck.log"; \
	  grep -E 'diagnosis|Found difference' $$work/eqcheck.log | head -3 | sed 's/^.*\[eqcheck\] /    /' | cut -c1-240; \
	  exit 1; fi; \
	if [ $(5) -eq 0 ]; then grep -m1 'Verdict: ' $$work/eqcheck.log | sed 's/.*accepted the certificate of //; s/^/    /'; \
	else grep -E 'Found difference for|points that differ' $$work/eqcheck.log | head -2 \
	  | sed 's/^.*\[eqcheck\] /    /' | cut -c1-240; fi
endef
