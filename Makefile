# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of each partition
# ----------------------------------------------------------------------------

DESIGN_CONFIG ?= flow/ilv_lane/config.mk
DESIGN        := $(notdir $(patsubst %/,%,$(dir $(DESIGN_CONFIG))))
BUILD         ?= build/$(DESIGN)
NUM_CORES     ?= 6
FLOW_HOME     ?= /opt/orfs/flow

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help synth floorplan floorplan-picture place ci-place equiv check-floorplan views views-v2 timing-place \
        timing-route check-clocks picture lane-place equiv-lane ci early clean-layout cts groute route \
        final gds signoff-lane signoff-top signoff-eco1 signoff-v2 signoff-lane-spare signoff-top-spare signoff-meco1 signoff-revb signoff \
        handoff handoff-sources check-handoff eco-source eco-picture meco-picture FORCE

help:
	@echo "make synth | floorplan | place | cts | groute | route | final | gds | views"
	@echo "     timing-place | timing-route | check-clocks | ci-place | equiv | check-floorplan"
	@echo "     lane-place | equiv-lane | signoff-lane | signoff-top | ci"
	@echo "DESIGN_CONFIG=$(DESIGN_CONFIG) (default flow/ilv_lane/config.mk), build folder $(BUILD)"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
RESULTS := $(BUILD)/results
FLOW_ARGS = DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
            RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(BUILD))/logs \
            REPORTS_DIR=$(abspath $(BUILD))/reports OBJECTS_DIR=$(abspath $(BUILD))/objects \
            NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
            $(if $(SDC_FILE),SDC_FILE=$(abspath $(SDC_FILE)))
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_ARGS)

# Settings that the rules below need, as the flow itself resolves them
FLOW_VARIABLES := DESIGN_NAME VERILOG_FILES SDC_FILE LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES \
                  TC_NLDM_LIB_FILES DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
                  TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL \
                  TAPCELL_TCL PDN_TCL MACRO_PLACEMENT_TCL FASTROUTE_TCL PRE_IO_PLACEMENT_TCL \
                  POST_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL \
                  POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL PRE_CTS_TCL POST_CTS_TCL \
                  PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
                  POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL PRE_FINAL_REPORT_TCL ILV_FLOW_SDC PRE_GLOBAL_PLACE_TCL \
                  HOLD_SLACK_MARGIN SHIFT_HOLD_SDC ECO_TCL ECO_HOLD_SDC ECO_HOLD_SDCS ECO_HOLD_MARGIN \
                  ECO_PATCH ECO_SOURCE ECO_START ECO_EDIT_TCL ECO_HOLD_TCL ECO_MODES ECO_SETUP_TCL ECO_SETUP_SDCS \
                  MECO_START MECO_EDIT_TCL MECO_ROUTE_TCL MECO_NETS \
                  FILL_CELLS SHIFT_HOLD_TCL SPARE_PLAN SPARE_LIST LANE_BUILD LANE_WINDOW_SDC \
                  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                  SCAN_OUTPUTS CLOCK_PORTS MAX_ROUTING_LAYER PARTITIONS MODE_SDC_STEM LANE_CROSSING_PS LANE_PIN_FILE \
                  PIN_DEF_FILE MACRO_BASE_FILE

# Read on every call, since a variable on the command line can change them
$(BUILD)/flow.mk: FORCE
	@mkdir -p $(BUILD)
	@$(FLOW) -s $(addprefix print-,$(FLOW_VARIABLES)) \
	  | sed -n 's/^\([A-Z_0-9]*\): */FLOW_\1 := /p' > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

ifneq ($(filter-out help,$(or $(MAKECMDGOALS),help)),)
include $(BUILD)/flow.mk
endif

SCAN_OUTPUTS = $(FLOW_SCAN_OUTPUTS)
CLOCK_PORTS  = $(FLOW_CLOCK_PORTS)

# Each mode's sign-off constraints are STEM_MODE.sdc. A speed grade names
# its own stem.
MODE_SDC_STEM = $(or $(FLOW_MODE_SDC_STEM),constraints/$(FLOW_DESIGN_NAME))

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the files behind it change in content, so
# that a checkout or an edit that is undone leaves the stages as they are.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(or $(strip $(1)),/dev/null) > $@.tmp
	@printf '%s\n' $(2) >> $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "changed: $@"; $(3) fi
endef

# A top is synthesized and laid out on its partitions' views, so their
# content counts too
PARTITION_VIEWS = $(sort $(filter %/ilv_lane.lef %/ilv_lane_SS.lib %/ilv_lane_TT.lib %/ilv_lane_FF.lib,\
                    $(FLOW_ADDITIONAL_LEFS) $(FLOW_LIB_FILES) $(FLOW_SLOW_LIB_FILES) $(FLOW_FAST_LIB_FILES)))

$(BUILD)/synth.inputs: FORCE
	$(call content_stamp,$(FLOW_VERILOG_FILES) $(FLOW_SDC_FILE) tools/synth.tcl $(PARTITION_VIEWS),\
	  '$(FLOW_LIB_FILES)' '$(FLOW_DONT_USE_CELLS)',)

# A routing layer file of the project's own counts from the floorplan on,
# since the placer reads its capacities too. The platform's is left out.
FLOORPLAN_INPUTS = $(DESIGN_CONFIG) $(wildcard flow/common/*.mk) $(FLOW_PRE_FLOORPLAN_TCL) \
                   $(FLOW_POST_FLOORPLAN_TCL) $(FLOW_TAPCELL_TCL) $(FLOW_PDN_TCL) \
                   $(FLOW_MACRO_PLACEMENT_TCL) $(FLOW_MACRO_BASE_FILE) $(filter $(CURDIR)/%,$(FLOW_FASTROUTE_TCL)) \
                   $(PARTITION_VIEWS)
PLACE_INPUTS     = $(FLOW_PRE_IO_PLACEMENT_TCL) $(FLOW_POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_PRE_GLOBAL_PLACE_TCL) \
                   $(FLOW_POST_GLOBAL_PLACE_TCL) $(FLOW_PRE_RESIZE_TCL) $(FLOW_POST_RESIZE_TCL) \
                   $(FLOW_PRE_DETAIL_PLACE_TCL) $(if $(FLOW_SPARE_PLAN),$(FLOW_SPARE_PLAN) flow/common/spare_list.tcl) \
                   $(FLOW_LANE_PIN_FILE) $(FLOW_PIN_DEF_FILE)

$(BUILD)/floorplan.inputs: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),,rm -f $(RESULTS)/[2-6]_*;)

$(BUILD)/place.inputs: FORCE
	$(call content_stamp,$(PLACE_INPUTS),,rm -f $(RESULTS)/[3-6]_*;)

SHIFT_HOLD_TCL = $(or $(FLOW_SHIFT_HOLD_TCL),flow/common/repair_shift.tcl)
CTS_INPUTS   = $(FLOW_PRE_CTS_TCL) $(FLOW_POST_CTS_TCL) $(FLOW_ILV_FLOW_SDC) \
               $(if $(FLOW_SHIFT_HOLD_SDC),$(FLOW_SHIFT_HOLD_SDC) $(SHIFT_HOLD_TCL))
ROUTE_INPUTS = $(FLOW_PRE_GLOBAL_ROUTE_TCL) $(FLOW_POST_GLOBAL_ROUTE_TCL) \
               $(FLOW_PRE_DETAIL_ROUTE_TCL) $(FLOW_POST_DETAIL_ROUTE_TCL) \
               $(FLOW_PRE_FILLCELL_TCL) $(FLOW_PRE_FINAL_REPORT_TCL) \
               $(FLOW_ECO_TCL) $(FLOW_ECO_HOLD_SDC) $(FLOW_ECO_HOLD_SDCS) $(FLOW_ECO_SETUP_TCL) $(FLOW_ECO_SETUP_SDCS)

$(BUILD)/cts.inputs: FORCE
	$(call content_stamp,$(CTS_INPUTS),,rm -f $(RESULTS)/[4-6]_*;)

$(BUILD)/route.inputs: FORCE
	$(call content_stamp,$(ROUTE_INPUTS),,rm -f $(RESULTS)/[5-6]_* $(RESULTS)/route.guide;)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Where SPARE_PLAN is set, the spares are made after global placement and
# listed there (SPARE_LIST). After every later stage the list is written
# again from the stage's database and must be the same, since no repair may
# size, move or remove a spare; a difference stops the flow.
define spare_compare
	$(if $(FLOW_SPARE_PLAN),@for database in $(1); do \
	  list=$(BUILD)/spares/$$(basename $$database .odb).tsv; mkdir -p $(BUILD)/spares; \
	  STAGE_DB=$$database OUTPUT=$$list $(PNR_EXE) -exit -no_init -threads 1 flow/common/spare_list.tcl \
	    > $$list.log 2>&1 || { tail -3 $$list.log; echo "FAIL spares: no list of $$database"; exit 1; }; \
	  if ! cmp -s $(FLOW_SPARE_LIST) $$list; then \
	    diff $(FLOW_SPARE_LIST) $$list | head -10; \
	    echo "FAIL spares: $$database differs from the spares made after global placement ($(FLOW_SPARE_LIST))"; \
	    exit 1; \
	  fi; \
	  echo "spares: $$(($$(wc -l < $$list) - 1)) unchanged in $$database"; \
	done)
endef

# The comparison alone, on the databases given (every stage by default)
SPARE_COMPARE_DBS ?= $(wildcard $(addprefix $(RESULTS)/,3_4_place_resized.odb 3_place.odb 4_1_cts.odb \
                       4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb))
.PHONY: spare-compare layout-session spare-picture
spare-compare:
	$(if $(FLOW_SPARE_PLAN),,@echo "FAIL spares: $(DESIGN_CONFIG) has no SPARE_PLAN"; exit 1)
	$(call need_files,spares,$(FLOW_SPARE_LIST) $(SPARE_COMPARE_DBS))
	$(call spare_compare,$(SPARE_COMPARE_DBS))

# A Tcl script of one's own in the layout tool, as the faulty-input tests
# use to edit a copy of a database
layout-session:
	$(PNR_EXE) -exit -no_init -threads 1 $(SCRIPT)

# ----------------------------------------------------------------------------
# Synthesis into the flow
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth/synth.v
	cmp -s $< $@ || cp $< $@
	grep -E '^ +[0-9]+ +[0-9.]+ cells' $(BUILD)/synth/cells.rpt | head -1

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth.v
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(BUILD)/synth.inputs
	mkdir -p $(RESULTS)
	cmp -s $(FLOW_SDC_FILE) $@ || cp $(FLOW_SDC_FILE) $@

# The netlist comes from the rule above, so the flow's own synthesis step is
# marked as done (-o) and never runs.
FLOW_STAGE = $(FLOW) -o $(abspath $(RESULTS))/1_1_yosys_canonicalize.rtlil
STAGE_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(BUILD)/floorplan.inputs

floorplan: $(STAGE_INPUTS)
	$(FLOW_STAGE) floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD)/placed.def $(BUILD)/placed.png

$(RESULTS)/3_place.odb: $(STAGE_INPUTS) $(BUILD)/place.inputs FORCE
	$(FLOW_STAGE) place
	$(call spare_compare,$(RESULTS)/3_4_place_resized.odb $@)

$(RESULTS)/3_3_place_gp.odb: $(STAGE_INPUTS) $(BUILD)/place.inputs FORCE
	$(FLOW_STAGE) $(abspath $@)

$(BUILD)/placed.def: $(RESULTS)/3_place.odb flow/common/export.tcl
	STAGE_DB=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/export.tcl

$(BUILD)/placed.png: $(BUILD)/placed.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -exit -no_init -threads 4 flow/common/picture.tcl

picture: $(BUILD)/placed.png

# The top's floorplan at a glance: placed cells, lanes and SRAMs named
floorplan-picture: $(BUILD)/floorplan.png

$(BUILD)/floorplan.png: $(BUILD)/placed.def flow/ilv_top/floorplan_picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 \
	  timeout 600 openroad -gui -no_init -threads 4 flow/ilv_top/floorplan_picture.tcl

lane-place:
	$(MAKE) place DESIGN_CONFIG=flow/ilv_lane/config.mk

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
cts: $(RESULTS)/4_cts.odb
groute: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

# Where SHIFT_HOLD_SDC is set, hold is repaired on the tree stage's result
# under those constraints, in a session of its own, whenever the tree is new.
SHIFT_HOLD_LOG = $(BUILD)/logs/4_2_shift_hold.log

$(RESULTS)/4_cts.odb: $(STAGE_INPUTS) $(BUILD)/place.inputs $(BUILD)/cts.inputs FORCE
	$(FLOW_STAGE) cts
	if [ -n '$(FLOW_SHIFT_HOLD_SDC)' ] && { [ ! -e $(SHIFT_HOLD_LOG) ] || \
	     [ $(RESULTS)/4_1_cts.odb -nt $(SHIFT_HOLD_LOG) ]; }; then \
	  STAGE_DB=$(RESULTS)/4_1_cts.odb OUTPUT_DB=$@ SHIFT_SDC=$(FLOW_SHIFT_HOLD_SDC) \
	  SLOW_LIB_FILES='$(FLOW_SLOW_LIB_FILES)' FAST_LIB_FILES='$(FLOW_FAST_LIB_FILES)' \
	  PLATFORM_DIR=$(FLOW_PLATFORM_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' \
	  HOLD_SLACK_MARGIN=$(FLOW_HOLD_SLACK_MARGIN) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(SHIFT_HOLD_TCL) \
	    > $(SHIFT_HOLD_LOG).tmp 2>&1 || { tail $(SHIFT_HOLD_LOG).tmp; exit 1; }; \
	  mv $(SHIFT_HOLD_LOG).tmp $(SHIFT_HOLD_LOG); grep -E 'RSZ-0032|worst slack' $(SHIFT_HOLD_LOG); \
	fi
	$(call spare_compare,$(RESULTS)/4_1_cts.odb $@)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(BUILD)/route.inputs FORCE
	$(FLOW_STAGE) grt
	$(call spare_compare,$@)

# Where ECO_TCL is set, the filled route is mended by that script on
# extracted wires, in a session of its own, whenever the route is new. Its
# result stands in for the flow's copy of the filled route. Where
# ECO_SETUP_TCL is set too, that script first repairs setup at the slow
# corner on each of ECO_SETUP_SDCS in turn, and the hold repair starts from
# its result.
ECO_LOG = $(BUILD)/logs/5_4_eco.log
ECO_SETUP_LOG = $(BUILD)/logs/5_4_eco_setup.log

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb FORCE
	$(FLOW_STAGE) route
	if [ -n '$(FLOW_ECO_TCL)' ] && { [ ! -e $(ECO_LOG) ] || \
	     [ $(RESULTS)/5_3_fillcell.odb -nt $(ECO_LOG) ]; }; then \
	  rm -f $(ECO_LOG); database=$(RESULTS)/5_3_fillcell.odb; \
	  if [ -n '$(FLOW_ECO_SETUP_TCL)' ]; then \
	    rm -f $(ECO_SETUP_LOG); \
	    for sdc in $(or $(FLOW_ECO_SETUP_SDCS),$(FLOW_ILV_FLOW_SDC)); do \
	      STAGE_DB=$$database OUTPUT_DB=$(RESULTS)/5_3_setup.odb ECO_SETUP_SDC=$$sdc \
	      SLOW_LIB_FILES='$(FLOW_SLOW_LIB_FILES)' PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	      DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' FILL_CELLS='$(FLOW_FILL_CELLS)' FASTROUTE_TCL=$(FLOW_FASTROUTE_TCL) \
	      MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) \
	      MIN_CLK_ROUTING_LAYER=$(FLOW_MIN_CLK_ROUTING_LAYER) \
	        $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_ECO_SETUP_TCL) \
	        > $(ECO_SETUP_LOG).tmp 2>&1 || { tail $(ECO_SETUP_LOG).tmp; exit 1; }; \
	      cat $(ECO_SETUP_LOG).tmp >> $(ECO_SETUP_LOG); rm $(ECO_SETUP_LOG).tmp; database=$(RESULTS)/5_3_setup.odb; \
	    done; \
	    grep -E 'FLW-0992|worst slack' $(ECO_SETUP_LOG); \
	  fi; \
	  for sdc in $(or $(FLOW_ECO_HOLD_SDCS),$(FLOW_ECO_HOLD_SDC)); do \
	    STAGE_DB=$$database OUTPUT_DB=$@ ECO_HOLD_SDC=$$sdc \
	    SLOW_LIB_FILES='$(FLOW_SLOW_LIB_FILES)' FAST_LIB_FILES='$(FLOW_FAST_LIB_FILES)' \
	    PLATFORM_DIR=$(FLOW_PLATFORM_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' \
	    HOLD_SLACK_MARGIN=$(FLOW_ECO_HOLD_MARGIN) FILL_CELLS='$(FLOW_FILL_CELLS)' \
	    FASTROUTE_TCL=$(FLOW_FASTROUTE_TCL) MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(FLOW_MIN_CLK_ROUTING_LAYER) \
	      $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_ECO_TCL) \
	      > $(ECO_LOG).tmp 2>&1 || { tail $(ECO_LOG).tmp; exit 1; }; \
	    cat $(ECO_LOG).tmp >> $(ECO_LOG); rm $(ECO_LOG).tmp; database=$@; \
	  done; \
	  grep -E 'RSZ-0032|FLW-0851|worst slack' $(ECO_LOG); \
	fi
	$(call spare_compare,$@)

# ----------------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------------
final: $(BUILD)/final.def $(BUILD)/final.png
gds: $(BUILD)/final.gds

ifeq ($(FLOW_ECO_START)$(FLOW_MECO_START),)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb FORCE
	$(FLOW_STAGE) $(abspath $(BUILD))/logs/6_report.log
	$(call spare_compare,$@)
endif

$(BUILD)/final.def: $(RESULTS)/6_final.odb flow/common/export.tcl
	STAGE_DB=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/export.tcl

$(BUILD)/final.png: $(BUILD)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -exit -no_init -threads 4 flow/common/picture.tcl

# The streamed GDS has pin shapes on datatype 16 alone, and the kit's DRC
# deck reads pins from datatype 20, so they are copied there.
# The flow streams again on every call, which changes the file's date stamps,
# so it is called only when the final database is new.
ifeq ($(FLOW_ECO_START)$(FLOW_MECO_START),)
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW_STAGE) gds
endif

$(BUILD)/final.gds: $(RESULTS)/6_final.gds flow/common/gds_pins.py
	klayout -b -r flow/common/gds_pins.py -rd input=$< -rd output=$@

clean-layout:
	rm -rf $(RESULTS)/[2-6]_* $(BUILD)/placed.def $(BUILD)/placed.png

# The spare clusters on the routed die
spare-picture: $(BUILD)/spares.png

$(BUILD)/spares.png: $(BUILD)/final.def flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(if $(filter ilv_lane,$(FLOW_DESIGN_NAME)),0.05,0.2) \
	  timeout 600 openroad -gui -no_init -threads 4 flow/common/spare_picture.tcl

# ----------------------------------------------------------------------------
# Functional ECO on a routed database
# ----------------------------------------------------------------------------
# Where ECO_PATCH is set, the patch is applied to a copy of rtl/ and tb/,
# whose RTL is synthesized for the equivalence check. Where ECO_START is set,
# the layout is that routed database edited by ECO_EDIT_TCL, with hold
# checked and mended in each of ECO_MODES by ECO_HOLD_TCL, and the flow's
# final report and GDS steps then run on the result.
ifneq ($(FLOW_ECO_PATCH),)
$(BUILD)/src.inputs: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(FLOW_ECO_PATCH),,)

$(FLOW_ECO_SOURCE)/applied: $(BUILD)/src.inputs
	rm -rf $(FLOW_ECO_SOURCE)
	mkdir -p $(FLOW_ECO_SOURCE)
	cp -r rtl tb $(FLOW_ECO_SOURCE)/
	cd $(FLOW_ECO_SOURCE) && for patch in $(FLOW_ECO_PATCH); do \
	  patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(BUILD)/synth.inputs: $(FLOW_ECO_SOURCE)/applied

eco-source: $(FLOW_ECO_SOURCE)/applied
endif

ifneq ($(FLOW_ECO_START),)
ECO_MODE_SDCS = $(foreach mode,$(FLOW_ECO_MODES),$(MODE_SDC_STEM)_$(mode).sdc)
ECO_RECORD   ?= $(dir $(FLOW_ECO_START))../synth/registers.tsv
ECO_ENV       = PLATFORM_DIR=$(FLOW_PLATFORM_DIR) FASTROUTE_TCL=$(FLOW_FASTROUTE_TCL) \
                FILL_CELLS='$(FLOW_FILL_CELLS)' DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' \
                MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) \
                MIN_CLK_ROUTING_LAYER=$(FLOW_MIN_CLK_ROUTING_LAYER)

$(BUILD)/eco.inputs: FORCE
	$(call content_stamp,$(FLOW_ECO_START) $(ECO_RECORD) $(FLOW_ECO_EDIT_TCL) $(FLOW_ECO_HOLD_TCL) \
	  $(ECO_MODE_SDCS) $(FLOW_FASTROUTE_TCL),'$(FLOW_ECO_MODES)' '$(FLOW_ECO_HOLD_MARGIN)',)

$(RESULTS)/6_1_fill.odb: $(BUILD)/eco.inputs
	mkdir -p $(RESULTS) $(BUILD)/logs
	cp $(dir $(FLOW_ECO_START))6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	STAGE_DB=$(FLOW_ECO_START) OUTPUT_DB=$(RESULTS)/6_0_eco_edit.odb GROUTE_DB=$(RESULTS)/6_0_eco_groute.odb \
	MODE_SDC=$(MODE_SDC_STEM)_$(firstword $(FLOW_ECO_MODES)).sdc \
	REGISTER_RECORD=$(ECO_RECORD) SLOW_LIB_FILES='$(FLOW_SLOW_LIB_FILES)' $(ECO_ENV) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_ECO_EDIT_TCL) \
	  > $(BUILD)/logs/6_0_eco_edit.log 2>&1 || { tail -20 $(BUILD)/logs/6_0_eco_edit.log; exit 1; }
	grep -E 'FLW-086[3-5]|worst slack' $(BUILD)/logs/6_0_eco_edit.log
	db=$(RESULTS)/6_0_eco_edit.odb; \
	for mode in $(FLOW_ECO_MODES); do \
	  STAGE_DB=$$db OUTPUT_DB=$(RESULTS)/6_0_eco_hold_$$mode.odb \
	  MODE_SDC=$(MODE_SDC_STEM)_$$mode.sdc HOLD_SLACK_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
	  FAST_LIB_FILES='$(FLOW_FAST_LIB_FILES)' $(ECO_ENV) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_ECO_HOLD_TCL) \
	    > $(BUILD)/logs/6_0_eco_hold_$$mode.log 2>&1 || { tail -20 $(BUILD)/logs/6_0_eco_hold_$$mode.log; exit 1; }; \
	  grep -E 'FLW-087[1-3]|RSZ-0032' $(BUILD)/logs/6_0_eco_hold_$$mode.log; \
	  db=$(RESULTS)/6_0_eco_hold_$$mode.odb; \
	done; \
	cp $$db $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	$(FLOW_STAGE) do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW_STAGE) do-gds

# The ECO's cells and nets on the die and in their region
eco-picture: $(BUILD)/eco.png

$(BUILD)/eco.png: $(BUILD)/final.def $(dir $(FLOW_ECO_EDIT_TCL))eco_picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  DEF_FILE=$< IMAGE_FILE=$@ ZOOM_IMAGE_FILE=$(BUILD)/eco_zoom.png IMAGE_RESOLUTION=0.25 \
	  timeout 600 openroad -gui -no_init -threads 4 $(dir $(FLOW_ECO_EDIT_TCL))eco_picture.tcl
endif

# ----------------------------------------------------------------------------
# Metal-only change on a routed database
# ----------------------------------------------------------------------------
# Where MECO_START is set, MECO_EDIT_TCL wires spares of that routed database
# and names the nets whose pins changed. Those nets alone are routed by
# MECO_ROUTE_TCL in a session where every other net is special wiring, and
# their routes are spliced into the edited DEF, which becomes the database
# that the flow's final report and GDS steps take.
ifneq ($(FLOW_MECO_START),)
MECO_LEFS = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF)' ADDITIONAL_LEFS='$(FLOW_ADDITIONAL_LEFS)'

$(BUILD)/meco.inputs: FORCE
	$(call content_stamp,$(FLOW_MECO_START) $(FLOW_MECO_EDIT_TCL) $(FLOW_MECO_ROUTE_TCL) $(FLOW_MECO_NETS) \
	  flow/ilv_top_meco1/meco_import.tcl scripts/meco_route_def.py,,)

$(RESULTS)/6_1_fill.odb: $(BUILD)/meco.inputs
	mkdir -p $(RESULTS) $(BUILD)/logs $(BUILD)/reports
	cp $(dir $(FLOW_MECO_START))6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	STAGE_DB=$(FLOW_MECO_START) MECO_NETS=$(FLOW_MECO_NETS) SPARE_REACH_DBU=30000 \
	CHANGED_NETS=$(RESULTS)/6_0_meco_nets.txt USED_SPARES=$(RESULTS)/6_0_meco_spares.tsv \
	OUTPUT_DB=$(RESULTS)/6_0_meco_edit.odb OUTPUT_DEF=$(RESULTS)/6_0_meco_edit.def \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_MECO_EDIT_TCL) \
	  > $(BUILD)/logs/6_0_meco_edit.log 2>&1 || { tail -20 $(BUILD)/logs/6_0_meco_edit.log; exit 1; }
	grep -E '^spare |FLW-0907' $(BUILD)/logs/6_0_meco_edit.log
	python3 scripts/meco_route_def.py hold $(RESULTS)/6_0_meco_edit.def $(RESULTS)/6_0_meco_nets.txt \
	  $(RESULTS)/6_0_meco_held.def
	HELD_DEF=$(RESULTS)/6_0_meco_held.def ROUTED_DEF=$(RESULTS)/6_0_meco_routed.def \
	MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) CONGESTION_REPORT=$(BUILD)/reports/meco_congestion.rpt \
	DRC_REPORT=$(BUILD)/reports/meco_route_drc.rpt $(MECO_LEFS) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_MECO_ROUTE_TCL) \
	  > $(BUILD)/logs/6_0_meco_route.log 2>&1 || { tail -20 $(BUILD)/logs/6_0_meco_route.log; exit 1; }
	grep -E 'GRT-0018|Number of violations' $(BUILD)/logs/6_0_meco_route.log | tail -2
	test ! -s $(BUILD)/reports/meco_route_drc.rpt || { echo "FAIL route of the changed nets: violations left"; exit 1; }
	python3 scripts/meco_route_def.py splice $(RESULTS)/6_0_meco_edit.def $(RESULTS)/6_0_meco_routed.def \
	  $(RESULTS)/6_0_meco_nets.txt $(RESULTS)/6_1_meco.def
	SPLICED_DEF=$(RESULTS)/6_1_meco.def OUTPUT_DB=$@ $(MECO_LEFS) USED_SPARES=$(RESULTS)/6_0_meco_spares.tsv \
	BASE_SPARES=$(dir $(FLOW_MECO_START))3_3_spares.tsv \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/ilv_top_meco1/meco_import.tcl \
	  > $(BUILD)/logs/6_0_meco_import.log 2>&1 || { tail -20 $(BUILD)/logs/6_0_meco_import.log; exit 1; }

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	$(FLOW_STAGE) do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW_STAGE) do-gds

# The spare list of the change, as the base's with a last column that marks
# each spare used or free
meco-spares: $(BUILD)/spares/6_final.tsv

$(BUILD)/spares/6_final.tsv: $(RESULTS)/6_final.odb flow/common/spare_list.tcl
	mkdir -p $(dir $@)
	STAGE_DB=$< OUTPUT=$@.tmp $(PNR_EXE) -exit -no_init -threads 1 flow/common/spare_list.tcl > $@.log 2>&1 \
	  || { tail -3 $@.log; exit 1; }
	awk -F'\t' -v OFS='\t' 'FNR == NR { used[$$1] = 1; next } FNR == 1 { print $$0, "use"; next } \
	  { print $$0, ($$1 in used) ? "used" : "free" }' $(RESULTS)/6_0_meco_spares.tsv $@.tmp > $@
	rm $@.tmp
	echo "spares: $$(grep -c 'used$$' $@) used, $$(grep -c 'free$$' $@) free in $@"

# The used spares (group 0), new nets (1) and base nets rerouted (2)
meco-picture: $(BUILD)/meco.png

$(BUILD)/meco.png: $(BUILD)/final.def flow/ilv_top_meco1/meco_picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  DEF_FILE=$< IMAGE_FILE=$@ ZOOM_IMAGE_FILE=$(BUILD)/meco_zoom.png IMAGE_RESOLUTION=0.2 \
	  USED_SPARES=$(RESULTS)/6_0_meco_spares.tsv CHANGED_NETS=$(RESULTS)/6_0_meco_nets.txt \
	  timeout 600 openroad -gui -no_init -threads 4 flow/ilv_top_meco1/meco_picture.tcl
endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last netlist of the CI flow, after scan stitching and global placement
equiv: $(EQUIV_WORK)/pass

$(EQUIV_WORK)/in/placed.v: $(RESULTS)/3_3_place_gp.odb flow/common/export_netlist.tcl
	mkdir -p $(dir $@)
	STAGE_DB=$< NETLIST_FILE=$@ SCAN_OUTPUTS='$(SCAN_OUTPUTS)' PHYSICAL_CELLS='TAPCELL*' \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/export_netlist.tcl

equiv-lane:
	$(MAKE) equiv DESIGN_CONFIG=flow/ilv_lane/config.mk

# ----------------------------------------------------------------------------
# Constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------
ci-place: $(RESULTS)/3_3_place_gp.odb flow/common/check_ci.tcl
	STAGE_DB=$< SDC_FILE=$(FLOW_SDC_FILE) SLOW_LIB_FILES='$(FLOW_SLOW_LIB_FILES)' \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/check_ci.tcl \
	  > $(BUILD)/check_ci.log 2>&1; status=$$?; grep -E '^(FAIL|  |CI checks)' $(BUILD)/check_ci.log; \
	  test $$status -eq 0 && grep -q '^CI checks: .* pass$$' $(BUILD)/check_ci.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = TARGETS=$(dir $(DESIGN_CONFIG))targets.tcl MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) \
                  CLOCK_PORTS='$(CLOCK_PORTS)' PARTITIONS='$(FLOW_PARTITIONS)' \
                  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/check_floorplan.tcl

check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb flow/common/check_floorplan.tcl
	CHECK_STAGE=floorplan STAGE_DB=$(RESULTS)/2_floorplan.odb $(CHECK_FLOORPLAN) \
	  > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	CHECK_STAGE=placed STAGE_DB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN) \
	  >> $(BUILD)/check_floorplan.log 2>&1; status=$$((status + $$?)); \
	grep -E '^(pass|FAIL|core|Floorplan)' $(BUILD)/check_floorplan.log; test $$status -eq 0

# ----------------------------------------------------------------------------
# Timing by mode and corner
# ----------------------------------------------------------------------------
# Placed: slow corner, wires estimated from placement, ideal clocks. Routed:
# setup at the slow and hold at the fast corner, extracted wires, propagated
# clocks. Derates and uncertainties are those of each mode's constraints.
MODES ?= f1 f2

define timing_run
	mkdir -p $(BUILD)/timing
	for mode in $(1); do for corner in $(2); do \
	  case $$corner in \
	    slow) libs='$(FLOW_SLOW_LIB_FILES)'; delay=max ;; \
	    fast) libs='$(FLOW_FAST_LIB_FILES)'; delay=min ;; \
	  esac; \
	  MODE=$$mode MODE_SDC=$(MODE_SDC_STEM)_$$mode.sdc STAGE_DB=$(3) \
	  CORNER_LIB_FILES="$$libs" PATH_DELAY=$$delay PARASITICS=$(4) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	  REPORT_FILE=$(BUILD)/timing/$(5)_$${mode}_$$corner.rpt \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/report_timing.tcl \
	    > $(BUILD)/timing/$(5)_$${mode}_$$corner.log 2>&1 \
	    || { tail $(BUILD)/timing/$(5)_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h -A8 '^mode ' $(addprefix $(BUILD)/timing/$(5)_,$(addsuffix _*.log,$(1))) | grep -v '^--'
endef

timing-place: $(RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call timing_run,$(MODES),slow,$<,placement,place)

timing-route: $(RESULTS)/6_final.odb flow/common/report_timing.tcl
	$(call timing_run,$(MODES) shift,slow fast,$<,extracted,route)

# Insertion delay and skew of every clock in the functional modes, against
# the targets of the partition
TARGETS ?= $(dir $(DESIGN_CONFIG))targets.tcl
CLOCKS_DIR ?= $(BUILD)/timing

check-clocks: $(RESULTS)/6_final.odb flow/common/check_clocks.tcl
	mkdir -p $(CLOCKS_DIR)
	status=0; for mode in $(MODES); do for corner in slow fast; do \
	  case $$corner in \
	    slow) libs='$(FLOW_SLOW_LIB_FILES)' ;; \
	    fast) libs='$(FLOW_FAST_LIB_FILES)' ;; \
	  esac; \
	  MODE=$$mode CORNER=$$corner MODE_SDC=$(MODE_SDC_STEM)_$$mode.sdc STAGE_DB=$< \
	  CORNER_LIB_FILES="$$libs" TARGETS=$(TARGETS) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/check_clocks.tcl \
	    > $(CLOCKS_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -A20 '^mode ' $(CLOCKS_DIR)/clocks_$${mode}_$$corner.log | grep -E '^[a-z0-9]+ +(slow|fast) |^mode' \
	    || { tail -5 $(CLOCKS_DIR)/clocks_$${mode}_$$corner.log; status=1; }; \
	done; done; test $$status -eq 0

# ----------------------------------------------------------------------------
# Abstract and timing views of the routed partition
# ----------------------------------------------------------------------------
# One session per corner, since with several corners loaded every view gets
# the slow clock-to-output. The SDC drops set_driving_cell, whose driver
# would otherwise be counted into every arc of the view.
VIEW_DIR = $(BUILD)/views

views: $(VIEW_DIR)/$(DESIGN).lef

$(VIEW_DIR)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/common/write_views.tcl $(BUILD)/synth.inputs
	mkdir -p $(VIEW_DIR)
	grep -v '^ *set_driving_cell' $(FLOW_SDC_FILE) > $(VIEW_DIR)/views.sdc
	for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs='$(FLOW_SLOW_LIB_FILES)'; lef=1 ;; \
	    TT) libs='$(FLOW_TC_NLDM_LIB_FILES)'; lef= ;; \
	    FF) libs='$(FLOW_FAST_LIB_FILES)'; lef= ;; \
	  esac; \
	  CORNER_NAME=$$corner CORNER_LIB_FILES="$$libs" WRITE_LEF=$$lef STAGE_DB=$< \
	  VIEW_SDC=$(VIEW_DIR)/views.sdc VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/write_views.tcl \
	    > $(VIEW_DIR)/$$corner.log 2>&1 || { tail $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	ls $(VIEW_DIR)

# Views of the version 2 top. The flow constraints waive hold at the
# partition's scan inputs, scan outputs and configuration inputs, which are
# held or asynchronous while the functional clocks run, so the views above
# carry no hold check there. These views keep those checks, and the top's
# own constraints judge them by mode.
VIEW_V2_DIR = $(BUILD)/views_v2
VIEW_V2_EDITS = -e 's/^set_false_path -hold -from \[get_ports cfg_\*\]$$/\# &/' \
                -e 's/^set_false_path -hold -from \$$static_inputs$$/set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}]/' \
                -e 's/^set_false_path -hold -to \$$static_outputs$$/set_false_path -hold -to [get_ports sts_*]/'

views-v2: $(VIEW_V2_DIR)/$(DESIGN).lef

$(VIEW_V2_DIR)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/common/write_views.tcl $(BUILD)/synth.inputs
	mkdir -p $(VIEW_V2_DIR)
	grep -v '^ *set_driving_cell' $(FLOW_SDC_FILE) | sed $(VIEW_V2_EDITS) > $(VIEW_V2_DIR)/views.sdc
	@changed=$$(grep -v '^ *set_driving_cell' $(FLOW_SDC_FILE) | diff - $(VIEW_V2_DIR)/views.sdc | grep -c '^>'); \
	  test $$changed -eq 3 || { echo "FAIL views v2: $$changed hold exceptions changed in $(FLOW_SDC_FILE), not 3"; exit 1; }
	for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs='$(FLOW_SLOW_LIB_FILES)'; lef=1 ;; \
	    TT) libs='$(FLOW_TC_NLDM_LIB_FILES)'; lef= ;; \
	    FF) libs='$(FLOW_FAST_LIB_FILES)'; lef= ;; \
	  esac; \
	  CORNER_NAME=$$corner CORNER_LIB_FILES="$$libs" WRITE_LEF=$$lef STAGE_DB=$< \
	  VIEW_SDC=$(VIEW_V2_DIR)/views.sdc VIEW_DIR=$(VIEW_V2_DIR) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/write_views.tcl \
	    > $(VIEW_V2_DIR)/$$corner.log 2>&1 || { tail $(VIEW_V2_DIR)/$$corner.log; exit 1; }; \
	done
	ls $(VIEW_V2_DIR)

# ----------------------------------------------------------------------------
# Sign-off of the lane
# ----------------------------------------------------------------------------
signoff-lane:
	$(MAKE) final gds views DESIGN_CONFIG=flow/ilv_lane/config.mk
	signoff run signoff/ilv_lane.toml

# ----------------------------------------------------------------------------
# Sign-off of the top
# ----------------------------------------------------------------------------
# The top is laid out on the lane's views and GDS, which are brought up to
# date first. Its check of levels reads the lane's own last sign-off run.
signoff-top:
	$(MAKE) final gds views DESIGN_CONFIG=flow/ilv_lane/config.mk
	$(MAKE) final gds views DESIGN_CONFIG=flow/ilv_top/config.mk
	signoff run signoff/ilv_top.toml

# ----------------------------------------------------------------------------
# Sign-off of the top after its first functional ECO
# ----------------------------------------------------------------------------
# The patched RTL is synthesized for the equivalence check, and the ECO
# edits the routed top of release 1.0, which signoff-top has built.
signoff-eco1:
	$(MAKE) synth final gds views DESIGN_CONFIG=flow/ilv_top_eco1/config.mk
	signoff run signoff/ilv_top_eco1.toml

# ----------------------------------------------------------------------------
# Sign-off of the version 2 top, laid out again
# ----------------------------------------------------------------------------
# The patched RTL is laid out from synthesis on the lane's second set of
# views, which are written from its routed database as it stands.
signoff-v2:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane/config.mk
	$(MAKE) synth final gds views DESIGN_CONFIG=flow/ilv_top_v2/config.mk
	signoff run signoff/ilv_top_v2.toml

# ----------------------------------------------------------------------------
# Sign-off of the tape-out base, both levels laid out with spare cells
# ----------------------------------------------------------------------------
# The top stands on the spare lane's views, and its check of levels reads
# the spare lane's own sign-off run.
signoff-lane-spare:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	signoff run signoff/ilv_lane_spare.toml

signoff-top-spare:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	$(MAKE) synth final gds views DESIGN_CONFIG=flow/ilv_top_spare/config.mk
	signoff run signoff/ilv_top_spare.toml

# Version 3 as a metal-only change on the routed spare top
signoff-meco1:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	$(MAKE) synth final gds views DESIGN_CONFIG=flow/ilv_top_spare/config.mk
	$(MAKE) synth final gds views meco-spares meco-picture DESIGN_CONFIG=flow/ilv_top_meco1/config.mk
	signoff run signoff/ilv_top_meco1.toml

# Revision B of the top, version 3 in every layer, whose frozen check holds
# it against the routed spare top
signoff-revb:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	$(MAKE) synth final gds views DESIGN_CONFIG=flow/ilv_top_spare/config.mk
	$(MAKE) synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_revb/config.mk
	signoff run signoff/ilv_top_revb.toml

# Memory derivative M64: revision B on sixteen 256x64 SRAMs, held against
# revision B's layout, whose macro sites and pins it takes
signoff-m64:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	$(MAKE) synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_revb/config.mk
	$(MAKE) synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_m64/config.mk
	signoff run signoff/ilv_top_m64.toml

# Speed grade 1100: the lane on the spare lane's flow and the top on
# revision B's, whose frozen check holds it against revision B's layout
signoff-1100:
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	$(MAKE) synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_revb/config.mk
	$(MAKE) final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_1100/config.mk
	signoff run signoff/ilv_lane_1100.toml
	$(MAKE) synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_1100/config.mk
	signoff run signoff/ilv_top_1100.toml

# The gap before speed grade 1100: the spare lane and revision B as
# released, timed on the grade's constraints and measured on its clocks and
# bench, before any change. Timing and power runs only, no sign-off.
GAP_1100 = build/signoff/gap_1100

.PHONY: gap-1100
gap-1100:
	mkdir -p $(GAP_1100)
	signoff run signoff/gap/ilv_lane_1100_gap.toml --only timing,power -v -j 4 --out $(GAP_1100)/ilv_lane \
	  > $(GAP_1100)/ilv_lane.log 2>&1 || { tail -5 $(GAP_1100)/ilv_lane.log; exit 1; }
	signoff run signoff/gap/ilv_top_1100_gap.toml --only timing,power -v -j 4 --out $(GAP_1100)/ilv_top \
	  > $(GAP_1100)/ilv_top.log 2>&1 || { tail -5 $(GAP_1100)/ilv_top.log; exit 1; }
	python3 scripts/gap_table.py $(GAP_1100)/ilv_lane > $(GAP_1100)/ilv_lane.txt
	python3 scripts/gap_table.py $(GAP_1100)/ilv_top --macro u_lane=lane --macro u_ram=sram > $(GAP_1100)/ilv_top.txt
	grep -h '^figures: power_mw=' $(GAP_1100)/ilv_lane.log $(GAP_1100)/ilv_top.log

# ----------------------------------------------------------------------------
# Sign-off of every level and release
# ----------------------------------------------------------------------------
# The releases up to 1.2 stand on the first lane, those from 1.3 on the
# spare lane and speed grade 1100 on its own lane, so the first line and
# the spare lane are laid out side by side, and then the spare tops beside
# the grade. Each line's calls name a design of their own, so
# that no two write one flow settings file at once. Every top's check of
# levels reads its lane's sign-off run, so the lanes are signed off first,
# then the seven tops, at most SIGNOFF_JOBS at once. SIGNOFF_FLAGS is given
# to every run (--release for a release). The hand-offs are made even where
# a sign-off run or an own check fails, and the target then fails with
# their status.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 3
SIGNOFF_LANES  = ilv_lane ilv_lane_spare ilv_lane_1100
SIGNOFF_TOPS   = ilv_top ilv_top_eco1 ilv_top_v2 ilv_top_spare ilv_top_meco1 ilv_top_revb ilv_top_1100 ilv_top_m64

.PHONY: signoff-first-layouts signoff-spare-layouts signoff-spare-tops signoff-grade-layouts signoff-1100 \
        signoff-meco-layout signoff-m64-layout signoff-m64
signoff-first-layouts:
	$(MAKE) -j1 final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane/config.mk
	$(MAKE) -j1 final gds views DESIGN_CONFIG=flow/ilv_top/config.mk
	$(MAKE) -j1 synth final gds views DESIGN_CONFIG=flow/ilv_top_eco1/config.mk
	$(MAKE) -j1 synth final gds views DESIGN_CONFIG=flow/ilv_top_v2/config.mk

signoff-spare-layouts:
	$(MAKE) -j1 final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	$(MAKE) -j2 signoff-spare-tops signoff-grade-layouts DESIGN_CONFIG=flow/ilv_top_revb/config.mk

# The metal-only change starts from the spare top, and the derivative from
# revision B's macro sites and pins, so both follow revision B side by side
signoff-spare-tops:
	$(MAKE) -j1 synth final gds views DESIGN_CONFIG=flow/ilv_top_spare/config.mk
	$(MAKE) -j1 synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_revb/config.mk
	$(MAKE) -j2 signoff-meco-layout signoff-m64-layout DESIGN_CONFIG=flow/ilv_top_spare/config.mk

signoff-meco-layout:
	$(MAKE) -j1 synth final gds views meco-spares meco-picture DESIGN_CONFIG=flow/ilv_top_meco1/config.mk

signoff-m64-layout:
	$(MAKE) -j1 synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_m64/config.mk

# The grade lane takes its pins from the spare lane's placement, so it
# starts once the spare lane is laid out
signoff-grade-layouts:
	$(MAKE) -j1 final gds views views-v2 DESIGN_CONFIG=flow/ilv_lane_1100/config.mk
	$(MAKE) -j1 synth final gds views spare-picture DESIGN_CONFIG=flow/ilv_top_1100/config.mk

signoff:
	$(MAKE) -j2 signoff-first-layouts signoff-spare-layouts DESIGN_CONFIG=flow/ilv_lane_spare/config.mk
	mkdir -p build/signoff
	status=0; for group in "$(SIGNOFF_LANES)" "$(SIGNOFF_TOPS)"; do \
	  printf '%s\n' $$group | xargs -P $(SIGNOFF_JOBS) -I CONFIG sh -c \
	    'signoff run signoff/CONFIG.toml $(SIGNOFF_FLAGS) > build/signoff/CONFIG.log 2>&1; echo $$? > build/signoff/CONFIG.status'; \
	  for config in $$group; do \
	    tail -1 build/signoff/$$config.log; \
	    test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || status=1; \
	  done; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff check-handoff || status=1; \
	$(MAKE) handoff-1100 || status=1; \
	$(MAKE) handoff-m64 || status=1; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, timing views, netlist, parasitics and stand-alone mode
# constraints of each level, from the layouts and sign-off runs in build/.
# The parasitics are those that the sign-off run extracted. The tools' stamps
# are taken out of the text views, and MANIFEST.txt gives the commit, each
# level's sign-off verdict and every file's checksum.
HANDOFF         ?= build/handoff
HANDOFF_CHECK   ?= build/handoff_check
HANDOFF_LEVELS  ?= ilv_lane ilv_top

# Release 2.0 hands off revision B of the top on the spare lane, the lane
# with the views that also time its scan and configuration pins, and each
# level's spare list. Each level's layout and sign-off run are reached
# through a link by the level's name.
HANDOFF_FROM            ?= ilv_lane:ilv_lane_spare ilv_top:ilv_top_revb
# Where the top is a metal-only change, the base that it started from goes
# beside it (release 1.4: HANDOFF_FROM with ilv_top:ilv_top_meco1 and
# HANDOFF_BASE=ilv_top_spare)
HANDOFF_BASE            ?=
HANDOFF_LANE_VIEWS      ?= views_v2
HANDOFF_SHIFT_SDC       ?= constraints/ilv_top_v2_shift.sdc
HANDOFF_LANE_SHIFT_SDC  ?= constraints/ilv_lane_spare_shift.sdc
# A speed grade's mode constraints carry its name (ilv_top_1100_f1.sdc)
HANDOFF_GRADE           ?=
# A derivative of the top alone names its own top constraints
# (ilv_top_m64_f1.sdc) beside the lane's released ones
HANDOFF_TOP_GRADE       ?= $(HANDOFF_GRADE)
handoff_views       = $(if $(filter ilv_lane,$(1)),$(HANDOFF_LANE_VIEWS),views)
handoff_constraints = $(if $(filter ilv_top_shift,$(1)_$(2)),$(HANDOFF_SHIFT_SDC),$(if \
                        $(filter ilv_lane_shift,$(1)_$(2)),$(HANDOFF_LANE_SHIFT_SDC),constraints/$(1)$(if \
                        $(filter ilv_top,$(1)),$(HANDOFF_TOP_GRADE),$(HANDOFF_GRADE))_$(2).sdc))
HANDOFF_SOURCES ?= build/handoff_from
HANDOFF_LAYOUTS  = $(HANDOFF_SOURCES)/layout
HANDOFF_SIGNOFF ?= $(HANDOFF_SOURCES)/signoff
HANDOFF_MODES    = f1 f2 shift
HANDOFF_CORNERS  = SS TT FF
TIMER           ?= sta
UNSTAMP = sed -e '/generated-by: /d' -e 's/^\*PROGRAM ".*"/*PROGRAM "ilv layout flow"/' \
              -e 's/^\*VERSION ".*"/*VERSION "see MANIFEST.txt"/' -e 's/^\*DATE ".*"/*DATE ""/'

# One name per level, mode and corner (ilv_lane_f1_SS), and its parts
HANDOFF_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                 $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
handoff_level  = ilv_$(word 2,$(subst _, ,$(1)))
handoff_mode   = $(word 3,$(subst _, ,$(1)))
handoff_corner = $(word 4,$(subst _, ,$(1)))

# Cell views from the kit at each corner. The top adds the SRAM's typical
# view, which its constraints derate, and the lane's hand-off view.
HANDOFF_SRAM    ?= fakeram_256x128
HANDOFF_CELLS_SS = $(filter-out %/$(HANDOFF_SRAM).lib %/ilv_lane_SS.lib,$(FLOW_SLOW_LIB_FILES))
HANDOFF_CELLS_TT = $(filter-out %/$(HANDOFF_SRAM).lib %/ilv_lane_TT.lib,$(FLOW_TC_NLDM_LIB_FILES))
HANDOFF_CELLS_FF = $(filter-out %/$(HANDOFF_SRAM).lib %/ilv_lane_FF.lib,$(FLOW_FAST_LIB_FILES))
handoff_libs = $(foreach lib,$(HANDOFF_CELLS_$(2)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib))) \
               $(if $(filter ilv_top,$(1)),$(FLOW_PLATFORM_DIR)/lib/NLDM/$(HANDOFF_SRAM).lib \
                 $(HANDOFF)/ilv_lane/ilv_lane_$(2).lib.gz)
handoff_spef = $(firstword $(wildcard $(HANDOFF)/$(1)/$(1)_$(2).spef.gz $(HANDOFF)/$(1)/$(1).spef.gz))

# The kit's clock gates make their CLK to GCLK fall arc conditional on
# (ENA) + (!ENA * SE). With scan_en held at 1 in shift, the timer then finds
# no rising clock behind any clock gate, so the sessions read a copy of the
# sequential views without that condition, as the sign-off run does.
HANDOFF_LIBERTY = $(HANDOFF_CHECK)/liberty
HANDOFF_SEQ_LIBS = $(filter $(HANDOFF_LIBERTY)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,ilv_lane,$(corner))))

$(HANDOFF_LIBERTY)/%.lib: $(FLOW_PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "FAIL hand-off views: $< has no conditional clock gate arc"; exit 1; }
	awk '!(/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/) { print } { previous = $$0 }' $< > $@

# The views of one run in a timing session of its own
handoff_session = LIBERTY_FILES='$(call handoff_libs,$(call handoff_level,$*),$(call handoff_corner,$*))' \
                  NETLIST=$(HANDOFF)/$(call handoff_level,$*)/$(call handoff_level,$*).v \
                  DESIGN=$(call handoff_level,$*) \
                  SPEF=$(call handoff_spef,$(call handoff_level,$*),$(call handoff_corner,$*))

handoff-sources:
	rm -rf $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_LAYOUTS) $(HANDOFF_SOURCES)/signoff
	for pair in $(HANDOFF_FROM); do \
	  ln -s ../../$${pair#*:} $(HANDOFF_LAYOUTS)/$${pair%%:*}; \
	  ln -s ../../signoff/$${pair#*:} $(HANDOFF_SOURCES)/signoff/$${pair%%:*}; \
	done

handoff: handoff-sources
	$(call need_files,hand-off,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LAYOUTS)/$(level)/final.gds \
	  $(HANDOFF_LAYOUTS)/$(level)/$(call handoff_views,$(level))/$(level).lef $(HANDOFF_LAYOUTS)/$(level)/results/6_final.v \
	  $(HANDOFF_LAYOUTS)/$(level)/spares/6_final.tsv \
	  $(HANDOFF_SIGNOFF)/$(level)/report.json \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUTS)/$(level)/$(call handoff_views,$(level))/$(level)_$(corner).lib \
	    $(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)))
	python3 scripts/handoff_manifest.py --current $(HANDOFF_SIGNOFF) $(HANDOFF_LEVELS)
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)/arrival
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	set -e; for level in $(HANDOFF_LEVELS); do \
	  views=views; if [ $$level = ilv_lane ]; then views=$(HANDOFF_LANE_VIEWS); fi; \
	  gzip -n -9 -c $(HANDOFF_LAYOUTS)/$$level/final.gds > $(HANDOFF)/$$level/$$level.gds.gz; \
	  $(UNSTAMP) $(HANDOFF_LAYOUTS)/$$level/$$views/$$level.lef > $(HANDOFF)/$$level/$$level.lef; \
	  $(UNSTAMP) $(HANDOFF_LAYOUTS)/$$level/results/6_final.v > $(HANDOFF)/$$level/$$level.v; \
	  cp $(HANDOFF_LAYOUTS)/$$level/spares/6_final.tsv $(HANDOFF)/$$level/$${level}_spares.tsv; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(UNSTAMP) $(HANDOFF_LAYOUTS)/$$level/$$views/$${level}_$$corner.lib | gzip -n -9 > $(HANDOFF)/$$level/$${level}_$$corner.lib.gz; \
	  done; \
	  spef=$(HANDOFF_SIGNOFF)/$$level/parasitics; \
	  if [ $$(sha256sum $(foreach corner,$(HANDOFF_CORNERS),$$spef/$(corner).spef) | cut -d' ' -f1 | sort -u | wc -l) -eq 1 ]; then \
	    $(UNSTAMP) $$spef/SS.spef | gzip -n -9 > $(HANDOFF)/$$level/$$level.spef.gz; \
	  else \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(UNSTAMP) $$spef/$$corner.spef | gzip -n -9 > $(HANDOFF)/$$level/$${level}_$$corner.spef.gz; \
	    done; \
	  fi; \
	done
	$(if $(HANDOFF_BASE),mkdir -p $(HANDOFF)/$(HANDOFF_BASE) && \
	  gzip -n -9 -c build/$(HANDOFF_BASE)/final.gds > $(HANDOFF)/$(HANDOFF_BASE)/$(HANDOFF_BASE).gds.gz && \
	  $(UNSTAMP) build/$(HANDOFF_BASE)/results/6_final.v > $(HANDOFF)/$(HANDOFF_BASE)/$(HANDOFF_BASE).v && \
	  cp build/$(HANDOFF_BASE)/spares/6_final.tsv $(HANDOFF)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_spares.tsv)
	$(MAKE) --no-print-directory $(HANDOFF_SEQ_LIBS)
	$(MAKE) --no-print-directory -j 4 $(addprefix $(HANDOFF_CHECK)/arrival/,$(addsuffix .log,$(HANDOFF_RUNS)))
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_SIGNOFF) $(HANDOFF_LEVELS) > $(HANDOFF)/MANIFEST.txt
	grep -v '^[0-9a-f]\{64\}  ' $(HANDOFF)/MANIFEST.txt

# Each mode's constraints with the sign-off's reference pins, the clock
# arrival at those pins in the hand-off views, then the stand-alone SDC
handoff_sdc_file = $(HANDOFF)/$(call handoff_level,$(1))/$(1).sdc

$(HANDOFF_CHECK)/arrival/%.log: scripts/flat_sdc.py scripts/handoff_arrival.tcl scripts/handoff_load.tcl scripts/handoff_sdc.py
	@mkdir -p $(dir $@)
	python3 scripts/flat_sdc.py $(call handoff_constraints,$(call handoff_level,$*),$(call handoff_mode,$*)) \
	  $(HANDOFF_SIGNOFF)/$(call handoff_level,$*)/timing/$(patsubst f%,F%,$(call handoff_mode,$*))/$(call handoff_corner,$*)/effective.sdc \
	  $(@:.log=_reference.sdc) > $(@:.log=_reference.log) || { cat $(@:.log=_reference.log); exit 1; }
	sed -i '/^source \/opt\/signoff\/sdc.tcl/d' $(@:.log=_reference.sdc)
	$(handoff_session) MODE_SDC=$(@:.log=_reference.sdc) \
	  timeout 900 $(TIMER) -no_init -no_splash -threads 1 -exit scripts/handoff_arrival.tcl > $@.tmp 2>&1 \
	  || { status=$$?; tail -3 $@.tmp; echo "FAIL hand-off arrival $*: session status $$status"; exit 1; }
	mv $@.tmp $@
	python3 scripts/handoff_sdc.py $(call handoff_constraints,$(call handoff_level,$*),$(call handoff_mode,$*)) \
	  $(HANDOFF_SIGNOFF)/$(call handoff_level,$*) $(patsubst f%,F%,$(call handoff_mode,$*)) \
	  $(call handoff_corner,$*) $@ $(call handoff_sdc_file,$*) || { rm -f $@; exit 1; }

# Speed grade 1100 is handed off beside release 2.0, in folders of its own
# and on its own mode constraints
HANDOFF_1100 = HANDOFF=build/handoff_1100 HANDOFF_CHECK=build/handoff_check_1100 \
               HANDOFF_SOURCES=build/handoff_from_1100 HANDOFF_FROM="ilv_lane:ilv_lane_1100 ilv_top:ilv_top_1100" \
               HANDOFF_GRADE=_1100 HANDOFF_SHIFT_SDC=constraints/ilv_top_1100_shift.sdc \
               HANDOFF_LANE_SHIFT_SDC=constraints/ilv_lane_1100_shift.sdc

.PHONY: handoff-1100
handoff-1100:
	$(MAKE) --no-print-directory handoff check-handoff $(HANDOFF_1100)

# The derivative M64 beside them, on the spare lane and its own top's
# constraints and SRAM view
HANDOFF_M64 = HANDOFF=build/handoff_m64 HANDOFF_CHECK=build/handoff_check_m64 \
              HANDOFF_SOURCES=build/handoff_from_m64 HANDOFF_FROM="ilv_lane:ilv_lane_spare ilv_top:ilv_top_m64" \
              HANDOFF_TOP_GRADE=_m64 HANDOFF_SHIFT_SDC=constraints/ilv_top_m64_shift.sdc \
              HANDOFF_SRAM=fakeram_256x64

.PHONY: handoff-m64
handoff-m64:
	$(MAKE) --no-print-directory handoff check-handoff $(HANDOFF_M64)

# Worst slack of every level, mode and corner from the hand-off views alone,
# against the recorded sign-off run. A session that fails leaves its log
# without an end line, which the comparison counts as a miss.
check-handoff: scripts/handoff_timing.tcl scripts/handoff_load.tcl scripts/handoff_compare.py
	@rm -rf $(HANDOFF_CHECK)/timing && mkdir -p $(HANDOFF_CHECK)/timing
	@$(MAKE) --no-print-directory $(HANDOFF_SEQ_LIBS)
	@$(MAKE) --no-print-directory -j 4 -k $(addprefix $(HANDOFF_CHECK)/timing/,$(addsuffix .log,$(HANDOFF_RUNS))) \
	  > $(HANDOFF_CHECK)/timing/sessions.log 2>&1 || true
	python3 scripts/handoff_compare.py $(HANDOFF_SIGNOFF) $(addprefix $(HANDOFF_CHECK)/timing/,$(addsuffix .log,$(HANDOFF_RUNS)))

$(HANDOFF_CHECK)/timing/%.log: FORCE
	$(handoff_session) MODE_SDC=$(call handoff_sdc_file,$*) \
	  LEVEL=$(call handoff_level,$*) MODE=$(patsubst f%,F%,$(call handoff_mode,$*)) CORNER=$(call handoff_corner,$*) \
	  REPORT_PREFIX=$(@:.log=) timeout 900 $(TIMER) -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $@ 2>&1 \
	  || echo "FAIL hand-off timing $*: session status $$?" >> $@

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Sign-off's early run judges the lane on its global placement and the top
# on its synthesized netlist. The top is synthesized on the lane's timing
# views, so the lane is then laid out to its views and GDS.
ci:
	signoff run signoff/ilv_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_ilv_lane
	signoff run signoff/ilv_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_ilv_top
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_eco1/config.mk
	signoff run signoff/ilv_top_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_ilv_top_eco1
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_v2/config.mk
	signoff run signoff/ilv_top_v2.toml --only lock,design --out build/signoff/ci_ilv_top_v2
	signoff run signoff/ilv_lane_spare.toml --only lock,design --out build/signoff/ci_ilv_lane_spare
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_spare/config.mk
	signoff run signoff/ilv_top_spare.toml --only lock,design --out build/signoff/ci_ilv_top_spare
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_meco1/config.mk
	signoff run signoff/ilv_top_meco1.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_ilv_top_meco1
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_revb/config.mk
	signoff run signoff/ilv_top_revb.toml --only lock,design --out build/signoff/ci_ilv_top_revb
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_lane_1100/config.mk
	signoff run signoff/ilv_lane_1100.toml --only lock,design,bench --out build/signoff/ci_ilv_lane_1100
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_1100/config.mk
	signoff run signoff/ilv_top_1100.toml --only lock,design,bench --out build/signoff/ci_ilv_top_1100
	$(MAKE) check-workload-1100 check-counters-1100
	$(MAKE) check-pairing check-lock-loss check-relock check-reenable
	$(MAKE) eco-source DESIGN_CONFIG=flow/ilv_top_m64/config.mk
	signoff run signoff/ilv_top_m64.toml --only lock,design --out build/signoff/ci_ilv_top_m64
	$(MAKE) check-counters check-freeze-mutants check-read-edge check-write-count
	$(MAKE) ci-place equiv check-floorplan early DESIGN_CONFIG=flow/ilv_lane/config.mk
	$(MAKE) final gds views DESIGN_CONFIG=flow/ilv_lane/config.mk
	$(MAKE) synth DESIGN_CONFIG=flow/ilv_top/config.mk
	signoff run signoff/ilv_top.toml --early build/ilv_top/synth.v

early: $(BUILD)/early.def
	signoff run signoff/$(DESIGN).toml --early $<

$(BUILD)/early.def: $(RESULTS)/3_3_place_gp.odb flow/common/export.tcl
	STAGE_DB=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/common/export.tcl

# ----------------------------------------------------------------------------
# Checks beside sign-off
# ----------------------------------------------------------------------------
# The top's SRAM view, which has a typical corner only (the derivative's is
# the 256x64's)
TOP_SRAM_LIBS = $(filter %/fakeram_256x128.lib %/fakeram_256x64.lib,$(FLOW_SLOW_LIB_FILES))

# Each prints PASS or FAIL with its figures and fails when it cannot run. They
# read the finished stages and never start the flow. LEVEL picks the level
# (lane or top), and a check of the other level runs under its own settings.
LEVEL  ?= $(patsubst ilv_%,%,$(FLOW_DESIGN_NAME))
CHECKS  = build/checks
# Folder names also tell the ECO's layout (top_eco1) from the release's
CHECK_TAG = $(patsubst ilv_%,%,$(DESIGN))
LEVEL_CHECKS = check-scan check-util
TOP_CHECKS   = check-flat check-congestion check-lane-window

.PHONY: checks check-xstate check-mux check-pins check-eco-bench check-hold $(LEVEL_CHECKS) $(TOP_CHECKS)

comma := ,
space := $(subst ,, )

# Fails naming the first of the given files that is missing
define need_files
	@for file in $(2); do \
	  test -f $$file || { echo "FAIL $(1): no $$file"; exit 1; }; \
	done
endef

# A top names the lane layout that it stands on, release 1.0's by default
LANE_BUILD   = $(or $(FLOW_LANE_BUILD),build/ilv_lane)
LANE_NETLIST = $(LANE_BUILD)/results/6_final.v

ifneq ($(LEVEL),$(patsubst ilv_%,%,$(FLOW_DESIGN_NAME)))
$(LEVEL_CHECKS):
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=flow/ilv_$(LEVEL)/config.mk LEVEL=$(LEVEL)
else

SCAN_NETLISTS = $(RESULTS)/6_final.v $(if $(filter top,$(LEVEL)),$(LANE_NETLIST))
SCAN_MODELS   = $(if $(filter top,$(LEVEL)),$(patsubst %.lib,%.v,$(subst /lib/NLDM/,/verilog/,$(TOP_SRAM_LIBS))))
SCAN_DIR     ?= $(CHECKS)/scan_$(CHECK_TAG)

# A metal-only change is held to the chains of the layout it starts from.
# Version 3 stitches its CTRL flop into chain 16, one flop longer.
SCAN_BASE_NETLISTS = $(if $(FLOW_MECO_START),$(dir $(FLOW_MECO_START))6_final.v $(LANE_NETLIST))
SCAN_CHANGES_ilv_top_meco1 = 16:+1
SCAN_CHANGES ?= $(SCAN_CHANGES_$(DESIGN))

# Scan shift through every chain of the final netlist, against the chains
# traced in it
check-scan: $(CHECKS)/models/cells.f
	$(call need_files,scan shift $(LEVEL),$(SCAN_NETLISTS))
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py trace ilv_$(LEVEL) $(SCAN_NETLISTS) > $(SCAN_DIR)/chains.txt
	@{ cat $<; realpath $(SCAN_MODELS) $(SCAN_NETLISTS) tests/ilv_scan_tb.sv; } > $(SCAN_DIR)/files.f
	@dir=$(SCAN_DIR); status=0; \
	cycles=$$(python3 scripts/scan_chains.py cycles $$dir/chains.txt) || exit 1; \
	timeout 1200 $(call simulate,$$dir/files.f,ilv_scan_tb,$(if $(filter top,$(LEVEL)),SCAN_TOP),+cycles=$$cycles,$$dir/sim.log,netlist) \
	  || status=$$?; \
	python3 scripts/scan_chains.py compare $$dir/chains.txt $$dir/sim.log || status=1; \
	if [ -n '$(SCAN_BASE_NETLISTS)' ]; then \
	  python3 scripts/scan_chains.py trace ilv_$(LEVEL) $(SCAN_BASE_NETLISTS) > $$dir/base_chains.txt \
	    && python3 scripts/scan_chains.py against $$dir/base_chains.txt $$dir/chains.txt $(SCAN_CHANGES) \
	    || status=1; \
	fi; \
	test $$status -eq 0 || { echo "FAIL scan shift $(LEVEL): status $$status, log $$dir/sim.log"; exit 1; }

UTIL_DIR ?= $(CHECKS)
# An ECO's floorplan is that of the database it starts from
UTIL_FLOORPLAN = $(if $(or $(FLOW_ECO_START),$(FLOW_MECO_START)),$(dir $(or $(FLOW_ECO_START),$(FLOW_MECO_START))),$(RESULTS)/)2_floorplan.odb

# Utilization by the plan's measure at the floorplan and at the end, and the
# share of SLVT cells
check-util: scripts/check_util.tcl
	@mkdir -p $(UTIL_DIR)
	@status=0; for stage in floorplan final; do \
	  case $$stage in floorplan) database=$(UTIL_FLOORPLAN) ;; final) database=$(RESULTS)/6_final.odb ;; esac; \
	  if [ ! -f $$database ]; then \
	    echo "FAIL utilization $$stage: no $$database"; status=1; continue; \
	  fi; \
	  CHECK_STAGE=$$stage STAGE_DB=$$database TARGETS=$(TARGETS) PARTITIONS='$(FLOW_PARTITIONS)' \
	    $(PNR_EXE) -exit -no_init -threads 4 scripts/check_util.tcl \
	    > $(UTIL_DIR)/util_$(CHECK_TAG)_$$stage.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) ' $(UTIL_DIR)/util_$(CHECK_TAG)_$$stage.log \
	    || { tail -5 $(UTIL_DIR)/util_$(CHECK_TAG)_$$stage.log; echo "FAIL utilization $(CHECK_TAG) $$stage: no result"; status=1; }; \
	done; test $$status -eq 0

endif

# Spare cells of the final layout against the list made after global
# placement, their ties and open outputs, the reach of the clusters and the
# share of spares, for the level that the design places
SPARES_DIR      ?= $(CHECKS)/spares_$(CHECK_TAG)
SPARES_DEF      ?= $(BUILD)/final.def
SPARES_LIST     ?= $(RESULTS)/3_3_spares.tsv
SPARES_CLUSTERS ?= $(RESULTS)/3_3_spare_clusters.tsv
SPARES_OPTIONS  ?=

.PHONY: check-spares check-spares-meco1
check-spares: scripts/spare_check.py
	$(call need_files,spare cells,$(SPARES_DEF) $(SPARES_LIST) $(SPARES_CLUSTERS))
	@mkdir -p $(SPARES_DIR)
	@status=0; python3 scripts/spare_check.py $(LEVEL) $(SPARES_DEF) $(SPARES_LIST) $(SPARES_CLUSTERS) \
	  --lef $(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS) $(SPARES_OPTIONS) > $(SPARES_DIR)/check.log 2>&1 || status=1; \
	cat $(SPARES_DIR)/check.log; test $$status -eq 0

# The same on the metal-only change of version 3, against the spare top's
# list, with the used spares listed by pin and net in used.tsv
SPARES_MECO1_DEF ?= build/ilv_top_meco1/final.def
SPARES_MECO1_DIR ?= $(CHECKS)/spares_top_meco1

check-spares-meco1:
	@$(MAKE) --no-print-directory check-spares DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
	  SPARES_DEF=$(SPARES_MECO1_DEF) SPARES_DIR=$(SPARES_MECO1_DIR) \
	  SPARES_OPTIONS="--changed --used-table $(SPARES_MECO1_DIR)/used.tsv"

# ----------------------------------------------------------------------------
# Checks of the top over its lanes
# ----------------------------------------------------------------------------
ifneq ($(FLOW_DESIGN_NAME),ilv_top)
$(TOP_CHECKS):
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=flow/ilv_top/config.mk LEVEL=top
else

# The top's netlist and parasitics with each lane's under its instance. The
# lane views leave the libraries, and the SRAM's typical view joins TT.
FLAT_DIR        = $(CHECKS)/flat_$(CHECK_TAG)
FLAT_NETLISTS   = $(RESULTS)/6_final.v $(LANE_NETLIST)
FLAT_TOP_SPEF   = $(RESULTS)/6_final.spef
FLAT_LANE_SPEF  = $(LANE_BUILD)/results/6_final.spef
FLAT_LANE_VIEW  = $(filter %/ilv_lane.lef,$(FLOW_ADDITIONAL_LEFS))
FLAT_PARTITIONS = $(foreach lane,0 1 2 3,u_lane$(lane) $(FLAT_LANE_SPEF))
FLAT_SS_LIBS    = $(filter-out %/ilv_lane_SS.lib,$(FLOW_SLOW_LIB_FILES))
FLAT_FF_LIBS    = $(filter-out %/ilv_lane_FF.lib,$(FLOW_FAST_LIB_FILES))
FLAT_TT_LIBS    = $(FLOW_TC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS)
FLAT_SESSION    = NETLISTS='$(FLAT_NETLISTS)' TOP=ilv_top TOP_SPEF=$(FLAT_TOP_SPEF) \
                  PARTITION_SPEF='$(FLAT_PARTITIONS)' LANE_CROSSING_PS=$(FLOW_LANE_CROSSING_PS)

# Flat timing of every mode and corner against the top's own sign-off slack,
# then insertion delay and skew by level in the functional modes. The top's
# constraints cut the unused lane clock at the lane views in F1 and F2, and
# hold the lane configuration nets long in shift. Each mode's copy leaves
# that one line out, since flat timing reaches the lane registers behind it.
#
# Port budgets count from the mean clock arrival at the top's own registers,
# which the lane views hide. Flat, the lanes' registers would move every
# reference (the lane clocks' by about 300 ps, scan_clk's by 13 ps), so each
# copy takes the reference that the top's last sign-off run wrote for each
# clock at each corner.
FLAT_SIGNOFF = build/signoff/$(DESIGN)

# The views of version 2 time every lane pin class, so only there does the
# shift constraint lose no lane view line, and only there are flat and view
# slack compared class by class.
FLAT_BOUNDARY          = $(filter %/views_v2/ilv_lane.lef,$(FLAT_LANE_VIEW))

# The terms that the views cannot express belong to the lane layout whose
# views the top stands on, and were measured for each, and again on
# revision B, whose trees reach the lane pins differently
BOUNDARY_TERMS ?= $(if $(filter ilv_top_1100,$(DESIGN)),tests/boundary_terms_1100.txt,$(if $(filter ilv_top_m64,$(DESIGN)),tests/boundary_terms_m64.txt,$(if $(filter ilv_top_revb,$(DESIGN)),tests/boundary_terms_revb.txt,$(if $(filter build/ilv_lane_spare,$(LANE_BUILD)),tests/boundary_terms_spare.txt,tests/boundary_terms.txt))))
FLAT_SHIFT_VIEW_LINES  = $(if $(FLAT_BOUNDARY),0,1)

check-flat: scripts/flat_load.tcl scripts/flat_timing.tcl scripts/flat_sdc.py flow/common/check_clocks.tcl
	$(call need_files,flat timing,$(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) $(RESULTS)/6_final.odb)
	@test -f $(FLAT_SIGNOFF)/report.json \
	  || { echo "FAIL flat timing: no sign-off run of the top in $(FLAT_SIGNOFF)"; exit 1; }
	@test ! $(BUILD)/final.def -nt $(FLAT_SIGNOFF)/report.json \
	  || { echo "FAIL flat timing: the sign-off run in $(FLAT_SIGNOFF) is older than $(BUILD)/final.def"; exit 1; }
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@status=0; \
	if [ $(LANE_NETLIST) -nt $(FLAT_LANE_VIEW) ]; then \
	  echo "FAIL flat timing: $(LANE_NETLIST) is newer than $(FLAT_LANE_VIEW), on which the top was laid out"; status=1; \
	fi; \
	for mode in F1 F2 shift; do \
	  case $$mode in F1) sdc=$(MODE_SDC_STEM)_f1.sdc ;; F2) sdc=$(MODE_SDC_STEM)_f2.sdc ;; \
	    shift) sdc=$(FLOW_SHIFT_HOLD_SDC) ;; esac; \
	  grep -v -e '^set_disable_timing .*\[get_cells u_lane\*\]' -e '^set_min_delay .*\[get_pins u_lane\*/cfg_\*\]' \
	    $$sdc > $(FLAT_DIR)/$$mode.sdc; \
	  removed=$$(( $$(wc -l < $$sdc) - $$(wc -l < $(FLAT_DIR)/$$mode.sdc) )); \
	  expected=$$(case $$mode in shift) echo $(FLAT_SHIFT_VIEW_LINES) ;; *) echo 1 ;; esac); \
	  if [ $$removed -ne $$expected ]; then \
	    echo "FAIL flat timing $$mode: $$removed lane view lines left out of $$sdc, not $$expected"; status=1; \
	  fi; \
	  for corner in SS FF TT; do \
	    case $$corner in SS) libs='$(FLAT_SS_LIBS)' ;; FF) libs='$(FLAT_FF_LIBS)' ;; TT) libs='$(FLAT_TT_LIBS)' ;; esac; \
	    log=$(FLAT_DIR)/timing_$${mode}_$$corner.log; \
	    python3 scripts/flat_sdc.py $(FLAT_DIR)/$$mode.sdc $(FLAT_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	      $(FLAT_DIR)/$${mode}_$$corner.sdc > $(FLAT_DIR)/constraints_$${mode}_$$corner.log \
	      || { cat $(FLAT_DIR)/constraints_$${mode}_$$corner.log; status=1; continue; }; \
	    MODE=$$mode CORNER=$$corner MODE_SDC=$(FLAT_DIR)/$${mode}_$$corner.sdc CORNER_LIB_FILES="$$libs" \
	    REPORT_PREFIX=$(FLAT_DIR)/timing_$${mode}_$$corner $(FLAT_SESSION) \
	      timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/flat_timing.tcl > $$log 2>&1 \
	      || { session=$$?; tail -3 $$log; echo "FAIL flat timing $$mode $$corner: session status $$session"; status=1; }; \
	  done; \
	done; \
	python3 scripts/flat_compare.py $(FLAT_SIGNOFF)/report.json $(RESULTS)/6_final.odb \
	  $(FLAT_DIR)/timing_*.log || status=1; \
	if [ -n '$(FLAT_BOUNDARY)' ]; then \
	  for mode in F1 F2 shift; do \
	    case $$mode in F1) sdc=$(MODE_SDC_STEM)_f1.sdc ;; F2) sdc=$(MODE_SDC_STEM)_f2.sdc ;; \
	      shift) sdc=$(FLOW_SHIFT_HOLD_SDC) ;; esac; \
	    for corner in SS FF TT; do \
	      case $$corner in SS) libs='$(FLOW_SLOW_LIB_FILES)' ;; FF) libs='$(FLOW_FAST_LIB_FILES)' ;; \
	        TT) libs='$(FLAT_TT_LIBS) $(dir $(FLAT_LANE_VIEW))ilv_lane_TT.lib' ;; esac; \
	      python3 scripts/flat_sdc.py $$sdc $(FLAT_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	        $(FLAT_DIR)/view_$${mode}_$$corner.sdc > /dev/null || { echo "FAIL boundary timing $$mode $$corner: no constraints"; status=1; continue; }; \
	      BOUNDARY_SETUP=view MODE=$$mode CORNER=$$corner CORNER_LIB_FILES="$$libs" STAGE_DB=$(RESULTS)/6_final.odb \
	      TOP_SPEF=$(FLAT_TOP_SPEF) MODE_SDC=$(FLAT_DIR)/view_$${mode}_$$corner.sdc \
	        timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/boundary_timing.tcl \
	        > $(FLAT_DIR)/boundary_$${mode}_$$corner.log 2>&1 \
	        || { tail -3 $(FLAT_DIR)/boundary_$${mode}_$$corner.log; echo "FAIL boundary timing $$mode $$corner: session failed"; status=1; }; \
	    done; \
	  done; \
	  python3 scripts/boundary_compare.py 3 $(BOUNDARY_TERMS) $(FLAT_DIR)/timing_*.log -- $(FLAT_DIR)/boundary_*.log \
	    > $(FLAT_DIR)/boundary.txt || status=1; \
	  tail -1 $(FLAT_DIR)/boundary.txt; \
	fi; \
	for mode in F1 F2; do for corner in SS FF; do \
	  case $$corner in SS) libs='$(FLAT_SS_LIBS)' ;; FF) libs='$(FLAT_FF_LIBS)' ;; esac; \
	  log=$(FLAT_DIR)/clocks_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner MODE_SDC=$(FLAT_DIR)/$${mode}_$$corner.sdc CORNER_LIB_FILES="$$libs" \
	  TARGETS=scripts/top_clock_targets.tcl FLAT_LOAD_TCL=scripts/flat_load.tcl $(FLAT_SESSION) \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 4 flow/common/check_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(mode|F[12]) ' $$log || { tail -3 $$log; echo "FAIL clocks $$mode $$corner: no result"; status=1; }; \
	done; done; \
	test $$status -eq 0

# scan_clk at every lane's clk_core pin against its clk_hb and clk_lb pins
# in shift, at each corner, inside the window that the lane's shift
# constraints allow (LANE_WINDOW_SDC, its shift_windows line), and clk_hb
# against clk_lb inside the branch window (shift_branch_windows)
LANE_WINDOW_SDC  = $(FLOW_LANE_WINDOW_SDC)
LANE_WINDOW_DIR ?= $(CHECKS)/lane_window_$(CHECK_TAG)
LANE_WINDOW_TCL ?=
LANE_WINDOW_TT_LIBS = $(FLOW_TC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) \
                      $(dir $(FLAT_LANE_VIEW))ilv_lane_TT.lib

check-lane-window: scripts/lane_clock_window.tcl
	$(call need_files,lane clock window,$(LANE_WINDOW_SDC) $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef)
	@rm -rf $(LANE_WINDOW_DIR) && mkdir -p $(LANE_WINDOW_DIR)
	@windows=$$(sed -n 's/^set shift_windows {\(.*\)}$$/\1/p' $(LANE_WINDOW_SDC)); \
	branches=$$(sed -n 's/^set shift_branch_windows {\(.*\)}$$/\1/p' $(LANE_WINDOW_SDC)); \
	test -n "$$windows" -a -n "$$branches" || { echo "FAIL lane clock window: no shift_windows or shift_branch_windows line in $(LANE_WINDOW_SDC)"; exit 1; }; \
	status=0; for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(FLOW_SLOW_LIB_FILES)' ;; FF) libs='$(FLOW_FAST_LIB_FILES)' ;; \
	    TT) libs='$(LANE_WINDOW_TT_LIBS)' ;; esac; \
	  window=$$(echo "$$windows" | sed -n "s/.*$$corner {\([-0-9. ]*\)}.*/\1/p"); \
	  branch=$$(echo "$$branches" | sed -n "s/.*$$corner {[-0-9.]* \([-0-9.]*\)}.*/\1/p"); \
	  test -n "$$window" -a -n "$$branch" || { echo "FAIL lane clock window: no $$corner window in $(LANE_WINDOW_SDC)"; status=1; continue; }; \
	  log=$(LANE_WINDOW_DIR)/$$corner.log; \
	  CORNER=$$corner WINDOW="$$window" BRANCH_WINDOW="$$branch" CORNER_LIB_FILES="$$libs" STAGE_DB=$(RESULTS)/6_final.odb \
	  SPEF=$(RESULTS)/6_final.spef MODE_SDC=$(FLOW_SHIFT_HOLD_SDC) EXTRA_TCL='$(LANE_WINDOW_TCL)' \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 4 scripts/lane_clock_window.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(u_lane|lane |PASS|FAIL|INFO)' $$log || { tail -3 $$log; echo "FAIL lane clock window $$corner: no result"; status=1; }; \
	done; test $$status -eq 0

# Overflow of the top's global route, and its congestion map. An ECO's
# global route is the one that its edit script saved.
CONGESTION_DIR = $(CHECKS)/congestion_$(CHECK_TAG)
CONGESTION_DB  = $(RESULTS)/$(if $(FLOW_ECO_START),6_0_eco_groute.odb,5_1_grt.odb)

# A metal-only change routes its changed nets alone, with every other net
# held as special wiring that the router counts as used capacity, so the
# route's own congestion table is the change's overflow.
MECO_ROUTE_LOG         ?= $(BUILD)/logs/6_0_meco_route.log
MECO_CONGESTION_REPORT ?= $(BUILD)/reports/meco_congestion.rpt

ifneq ($(FLOW_MECO_START),)
check-congestion: scripts/route_congestion.py
	$(call need_files,congestion of the changed nets,$(MECO_ROUTE_LOG) $(RESULTS)/6_0_meco_nets.txt)
	@mkdir -p $(CONGESTION_DIR)
	@status=0; python3 scripts/route_congestion.py $(MECO_ROUTE_LOG) $(RESULTS)/6_0_meco_nets.txt \
	  $(MECO_CONGESTION_REPORT) > $(CONGESTION_DIR)/check.log 2>&1 || status=1; \
	cat $(CONGESTION_DIR)/check.log; test $$status -eq 0
else
check-congestion: scripts/check_congestion.tcl
	$(call need_files,congestion,$(CONGESTION_DB))
	@mkdir -p $(CONGESTION_DIR)
	@$(FLOW) -s print-MIN_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER print-FASTROUTE_TCL \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)$$/export \1='\2'/p" > $(CONGESTION_DIR)/flow.sh
	@. $(CONGESTION_DIR)/flow.sh; status=0; dir=$(CONGESTION_DIR); \
	STAGE_DB=$(CONGESTION_DB) SIGNAL_GRID_FILE=$$dir/signal_grid.txt MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) \
	CONGESTION_GRID_TCL=flow/ilv_top/congestion_grid.tcl \
	  $(PNR_EXE) -exit -no_init -threads 4 scripts/check_congestion.tcl > $$dir/check.log 2>&1 || status=1; \
	grep -E '^(layer|M[0-9]|PASS|FAIL) ' $$dir/check.log || { tail -3 $$dir/check.log; echo "FAIL congestion: no result"; status=1; }; \
	STAGE_DB=$(CONGESTION_DB) DEF_FILE=$$dir/groute.def GRID_FILE=$$dir/blockage_grid.txt \
	MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) \
	  $(PNR_EXE) -exit -no_init -threads 4 flow/ilv_top/blockage_grid.tcl > $$dir/blockage.log 2>&1 \
	  || { tail -3 $$dir/blockage.log; echo "FAIL congestion: no blockage grid"; status=1; }; \
	rm -f $$dir/congestion.png; \
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_TECH_LEF) SC_LEF='$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	DEF_FILE=$$dir/groute.def GRID_FILE=$$dir/signal_grid.txt BLOCKAGE_FILE=$$dir/blockage_grid.txt \
	IMAGE_FILE=$$dir/congestion.png IMAGE_RESOLUTION=0.4 \
	  timeout 600 openroad -gui -no_init -threads 4 flow/ilv_top/congestion_picture.tcl > $$dir/picture.log 2>&1; \
	if [ -s $$dir/congestion.png ]; then echo "congestion map: $$dir/congestion.png"; \
	else tail -3 $$dir/picture.log; echo "FAIL congestion: no map"; status=1; fi; \
	test $$status -eq 0
endif

endif

# The cause of one hot gcell (TRACE_SPOT, layer and um), traced on a tree
# stage's database: the global route as the flow runs it, with and without
# the spare clusters named in TRACE_WITHOUT, the gcell use along its row,
# and the nets whose route guides cross it. No layout is changed.
TRACE_DB      ?= build/ilv_top_spare/results/4_cts.odb
TRACE_SPOT    ?= M4 97.5 4.0
TRACE_WITHOUT ?= s3 s4
TRACE_DIR     ?= $(CHECKS)/congestion_trace

.PHONY: congestion-trace
congestion-trace: scripts/congestion_trace.tcl scripts/congestion_guides.py
	$(call need_files,congestion trace,$(TRACE_DB))
	@rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR)
	@status=0; for variant in with without; do \
	  without=$$(test $$variant = without && echo '$(TRACE_WITHOUT)'); \
	  STAGE_DB=$(TRACE_DB) FASTROUTE_TCL=$(FLOW_FASTROUTE_TCL) MIN_ROUTING_LAYER=$(FLOW_MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(FLOW_MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(FLOW_MIN_CLK_ROUTING_LAYER) \
	  SPOT='$(TRACE_SPOT)' WITHOUT="$$without" GUIDE_FILE=$(TRACE_DIR)/$$variant.guide OUTPUT=$(TRACE_DIR)/$$variant.txt \
	    timeout 900 $(PNR_EXE) -exit -no_init -threads 2 scripts/congestion_trace.tcl > $(TRACE_DIR)/$$variant.log 2>&1 \
	    || { tail -3 $(TRACE_DIR)/$$variant.log; echo "FAIL congestion trace: session $$variant failed"; status=1; continue; }; \
	  echo "== clusters $$variant $(TRACE_WITHOUT)"; grep -E '^(overflow|row)' $(TRACE_DIR)/$$variant.txt; \
	  python3 scripts/congestion_guides.py $(TRACE_DIR)/$$variant.guide $(TRACE_SPOT) | head -4 || status=1; \
	done; test $$status -eq 0

# Hold buffers of a routed level by the stage that inserted them, the modes
# that need them and their path class, timed at the fast corner on the final
# parasitics. HOLD_BUFFER_LIMIT, where given, bounds their number.
HOLD_DIR    = $(CHECKS)/hold_$(CHECK_TAG)
# The spare flows also repair on the global route, on estimates, and settle
# hold on the filled route only. Each stage's buffers are judged against the
# margin that the routed repair keeps, since that is what sign-off must see.
HOLD_STAGES = place:3_4_place_resized tree:4_1_cts shift:4_cts $(if $(FLOW_SPARE_PLAN),groute:5_1_grt) \
              $(if $(FLOW_MECO_START),base:6_1_fill) routed:6_1_fill
HOLD_MARGINS = $(if $(FLOW_SPARE_PLAN),$(foreach stage,$(HOLD_STAGES),$(firstword $(subst :, ,$(stage)))=$(FLOW_ECO_HOLD_MARGIN)),\
                 place=$(FLOW_HOLD_SLACK_MARGIN),tree=$(FLOW_HOLD_SLACK_MARGIN),shift=$(FLOW_HOLD_SLACK_MARGIN),routed=$(FLOW_ECO_HOLD_MARGIN))
# An ECO's earlier stages are those of the database it starts from. A
# metal-only change may add no buffer, so its routed buffers and its netlist's
# buffer cells must be those of its base.
HOLD_START    = $(or $(FLOW_ECO_START),$(FLOW_MECO_START))
HOLD_STAGE_DB = $(if $(and $(HOLD_START),$(filter-out routed:%,$(1))),$(dir $(HOLD_START)),$(RESULTS)/)$(lastword $(subst :, ,$(1))).odb
HOLD_BASE     = $(if $(FLOW_MECO_START),--base base $(dir $(FLOW_MECO_START))6_final.v $(RESULTS)/6_final.v)
HOLD_BUFFER_LIMIT ?=

check-hold: scripts/hold_census.tcl scripts/hold_census.py
	$(call need_files,hold census,$(foreach stage,$(HOLD_STAGES),$(call HOLD_STAGE_DB,$(stage))) \
	  $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef)
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@status=0; \
	for entry in $(foreach stage,$(HOLD_STAGES),$(firstword $(subst :, ,$(stage))):$(call HOLD_STAGE_DB,$(stage))); do \
	  stage=$${entry%%:*}; MODE_SDC= STAGE_DB=$${entry#*:} OUTPUT=$(HOLD_DIR)/names_$$stage.txt \
	    $(PNR_EXE) -exit -no_init -threads 1 scripts/hold_census.tcl > $(HOLD_DIR)/names_$$stage.log 2>&1 \
	    || { tail -3 $(HOLD_DIR)/names_$$stage.log; echo "FAIL hold census: no list of stage $$stage"; status=1; }; \
	done; \
	for mode in F1 F2 shift; do \
	  case $$mode in F1) sdc=$(MODE_SDC_STEM)_f1.sdc ;; F2) sdc=$(MODE_SDC_STEM)_f2.sdc ;; \
	    shift) sdc=$(FLOW_SHIFT_HOLD_SDC) ;; esac; \
	  CORNER_LIB_FILES='$(FLOW_FAST_LIB_FILES)' MODE_NAME=$$mode MODE_SDC=$$sdc STAGE_DB=$(RESULTS)/6_final.odb \
	  SPEF=$(RESULTS)/6_final.spef PLATFORM_DIR=$(FLOW_PLATFORM_DIR) OUTPUT=$(HOLD_DIR)/paths_$$mode.txt \
	    timeout 1800 $(PNR_EXE) -exit -no_init -threads 4 scripts/hold_census.tcl > $(HOLD_DIR)/paths_$$mode.log 2>&1 \
	    || { tail -3 $(HOLD_DIR)/paths_$$mode.log; echo "FAIL hold census $$mode: session failed"; status=1; }; \
	done; \
	python3 scripts/hold_census.py \
	  $$(for stage in $(HOLD_STAGES); do printf '%s=%s,' $${stage%%:*} $(HOLD_DIR)/names_$${stage%%:*}.txt; done | sed 's/,$$//') \
	  $(subst $(space),$(comma),$(strip $(HOLD_MARGINS))) \
	  F1=$(HOLD_DIR)/paths_F1.txt F2=$(HOLD_DIR)/paths_F2.txt shift=$(HOLD_DIR)/paths_shift.txt \
	  --table $(HOLD_DIR)/buffers.tsv $(HOLD_BASE) > $(HOLD_DIR)/census.txt || status=1; \
	cat $(HOLD_DIR)/census.txt; \
	count=$$(awk '$$1 == "all" {print $$NF}' $(HOLD_DIR)/census.txt); \
	if [ -z "$$count" ]; then echo "FAIL hold census: no total"; status=1; \
	elif [ -n '$(HOLD_BUFFER_LIMIT)' ] && [ $$count -gt $(HOLD_BUFFER_LIMIT) ]; then \
	  echo "FAIL hold census: $$count hold buffers, limit $(HOLD_BUFFER_LIMIT)"; status=1; \
	else echo "PASS hold census: $$count hold buffers$(if $(HOLD_BUFFER_LIMIT), against a limit of $(HOLD_BUFFER_LIMIT))"; fi; \
	test $$status -eq 0

$(CHECKS)/models/cells.f: scripts/cell_models.sh
	scripts/cell_models.sh $(FLOW_PLATFORM_DIR)/verilog/stdcell $(CHECKS)/models

# No control output unknown after each reset, four-state from X, on the RTL
# or with NETLIST=synth on both levels' synthesized netlists (NETLIST=final
# names a run on the final netlists given in XSTATE_SYNTH)
NETLIST    ?= rtl
XSTATE_DIR ?= $(CHECKS)/xstate_$(NETLIST)
XSTATE_JSON  ?= designs/ilv_top.json
XSTATE_RTL    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(XSTATE_JSON))
XSTATE_SYNTH ?= build/ilv_top/synth.v build/ilv_lane/synth.v
# The SRAM model of the netlist runs, and the testbench's models of the RTL
# runs (the derivative's come from its patched copy)
XSTATE_SRAM_MODEL ?= $(FLOW_PLATFORM_DIR)/verilog/fakeram_256x128.v
XSTATE_MODELS     ?= tb/models
# +freeze_counters for version 3, whose CTRL bit 2 must read 0 after reset
XSTATE_PLUSARGS ?=

check-xstate: tests/ilv_xstate_tb.sv $(if $(filter synth final,$(NETLIST)),$(CHECKS)/models/cells.f)
	$(call need_files,four-state after reset,$(if $(filter synth final,$(NETLIST)),$(XSTATE_SYNTH),$(XSTATE_RTL)))
	@mkdir -p $(XSTATE_DIR)
ifneq ($(filter synth final,$(NETLIST)),)
	@{ cat $(CHECKS)/models/cells.f; \
	   realpath $(XSTATE_SRAM_MODEL) $(XSTATE_SYNTH) tests/ilv_xstate_tb.sv; } \
	  > $(XSTATE_DIR)/files.f
else
	@realpath $(XSTATE_MODELS)/*.sv $(XSTATE_RTL) tests/ilv_xstate_tb.sv > $(XSTATE_DIR)/files.f
endif
	@status=0; timeout 600 $(call simulate,$(XSTATE_DIR)/files.f,ilv_xstate_tb,,$(XSTATE_PLUSARGS),$(XSTATE_DIR)/sim.log,$(filter synth final,$(NETLIST))) \
	  || status=$$?; \
	scripts/bench_result.sh "four-state after reset, $(NETLIST)" $(XSTATE_DIR)/sim.log $$status 'watched|beats|register reads'

# Lane clock mux switch on the RTL mux and on the mux of the final lane
# netlist. The run with an impossible limit must fail.
MUX_DIR = $(CHECKS)/mux_lane
MUX_RTL = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/OR2x2_ASAP7_75t_R.sv rtl/ilv_sync.sv \
          rtl/ilv_reset_sync.sv rtl/ilv_clock_gate.sv rtl/ilv_clock_mux.sv

check-mux: $(CHECKS)/models/cells.f
	$(call need_files,clock mux,$(LANE_NETLIST))
	@mkdir -p $(MUX_DIR)
	@realpath $(MUX_RTL) tb/ilv_clock_mux_tb.sv > $(MUX_DIR)/rtl.f
	@{ cat $<; realpath $(LANE_NETLIST) tests/ilv_clock_mux_netlist.sv tb/ilv_clock_mux_tb.sv; } > $(MUX_DIR)/netlist.f
	@failures=0; \
	status=0; timeout 300 $(call simulate,$(MUX_DIR)/rtl.f,ilv_clock_mux_tb,,,$(MUX_DIR)/rtl.log,) || status=$$?; \
	scripts/bench_result.sh "clock mux, RTL" $(MUX_DIR)/rtl.log $$status 'shortest pulse' || failures=$$((failures + 1)); \
	status=0; timeout 300 $(call simulate,$(MUX_DIR)/netlist.f,ilv_clock_mux_tb,,,$(MUX_DIR)/netlist.log,netlist) || status=$$?; \
	scripts/bench_result.sh "clock mux, lane netlist" $(MUX_DIR)/netlist.log $$status 'shortest pulse' || failures=$$((failures + 1)); \
	status=0; timeout 300 $(call simulate,$(MUX_DIR)/netlist.f,ilv_clock_mux_tb,,+max_old_cycles=2,$(MUX_DIR)/bad_limit.log,netlist) || status=$$?; \
	if scripts/bench_result.sh "clock mux, lane netlist, limit of 2 old cycles" $(MUX_DIR)/bad_limit.log $$status > /dev/null; then \
	  echo "FAIL clock mux: the run with a limit of 2 old cycles passed"; failures=$$((failures + 1)); \
	else \
	  echo "PASS clock mux: the run with a limit of 2 old cycles fails, as it must"; \
	fi; \
	test $$failures -eq 0

# SRAM write and read pattern against the model, and the lane clock muxes'
# switch, pulse widths and reset, on the RTL under the testbench
check-pins:
	@sh tests/run_pin_checks.sh

# The ECO's testbench on the RTL of release 1.0, where the clear run and
# the ID check in the AXI run must fail
ECO_BENCH_DIR = $(CHECKS)/eco1_bench_on_1_0

check-eco-bench:
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=flow/ilv_top_eco1/config.mk > /dev/null
	@mkdir -p $(ECO_BENCH_DIR)
	@python3 -c 'import json, sys; release = json.load(open(sys.argv[1])); eco = json.load(open(sys.argv[2])); \
	  release["bench"] = eco["bench"]; json.dump(release, open(sys.argv[3], "w"), indent=2)' \
	  designs/ilv_top.json designs/ilv_top_eco1.json $(ECO_BENCH_DIR)/design.json
	@DESIGN_JSON=$(ECO_BENCH_DIR)/design.json BENCH_BUILD=$(ECO_BENCH_DIR) tests/run_bench.sh \
	  > $(ECO_BENCH_DIR)/runs.log 2>&1 || true
	@grep -E '^(test=|total)' $(ECO_BENCH_DIR)/runs.log || { tail -5 $(ECO_BENCH_DIR)/runs.log; \
	  echo "FAIL ECO bench on release 1.0: no result"; exit 1; }
	@status=0; for run in clear axi; do \
	  if grep -qE "^test=$$run +FAIL" $(ECO_BENCH_DIR)/runs.log; then \
	    echo "PASS ECO bench on release 1.0: test=$$run fails, as it must"; \
	  else \
	    echo "FAIL ECO bench on release 1.0: test=$$run does not fail"; status=1; \
	  fi; \
	done; test $$status -eq 0

# Event counters of version 3 at their limits, frozen and cleared, against a
# cycle model. The top's testbench cannot reach FRAME_COUNT's low-half carry
# or a saturated error count in its time, and may not reach inside the
# design, so this testbench drives the counters' own ports.
COUNTERS_DIR = $(CHECKS)/event_counters

.PHONY: check-counters check-freeze-mutants
check-counters: tests/ilv_event_counters_tb.sv
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=flow/ilv_top_meco1/config.mk > /dev/null
	@mkdir -p $(COUNTERS_DIR)
	@realpath build/ilv_top_meco1/src/rtl/ilv_event_counters.sv tests/ilv_event_counters_tb.sv > $(COUNTERS_DIR)/files.f
	@status=0; timeout 300 $(call simulate,$(COUNTERS_DIR)/files.f,ilv_event_counters_tb,,,$(COUNTERS_DIR)/sim.log,) \
	  || status=$$?; \
	scripts/bench_result.sh "event counters at their limits" $(COUNTERS_DIR)/sim.log $$status '^reached'

# Mutants of the version 3 freeze and the version 2 clear, each run through
# the testbench runs that touch CTRL and the counters, and through the
# counters' own testbench, in the simulator
check-freeze-mutants: tests/run_freeze_mutants.sh tests/freeze_mutants.txt tests/ilv_event_counters_tb.sv
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=flow/ilv_top_meco1/config.mk > /dev/null
	@sh tests/run_freeze_mutants.sh tools/$(SIM_EXE)_bench.sh

# The version 2 change, as the ECO's routed top holds it, mapped gate by
# gate onto free spares of the tape-out base, each spare within
# SPARE_REACH um of the registers that its gate serves. No layout is made.
SPARE_MAPPING_DIR  ?= $(CHECKS)/spare_mapping
SPARE_MAPPING_ECO  ?= build/ilv_top_eco1/final.def
SPARE_MAPPING_BASE ?= build/ilv_top_spare/final.def
SPARE_MAPPING_LIST ?= build/ilv_top_spare/results/3_3_spares.tsv
SPARE_REACH        ?= 30

.PHONY: check-spare-mapping
check-spare-mapping: scripts/spare_mapping.py
	$(call need_files,spare mapping,$(SPARE_MAPPING_ECO) $(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST))
	@mkdir -p $(SPARE_MAPPING_DIR)
	@status=0; python3 scripts/spare_mapping.py --reach $(SPARE_REACH) --table $(SPARE_MAPPING_DIR)/pieces.tsv \
	  $(SPARE_MAPPING_ECO) $(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST) > $(SPARE_MAPPING_DIR)/mapping.log 2>&1 \
	  || status=1; \
	cat $(SPARE_MAPPING_DIR)/mapping.log; \
	grep -qE '^(PASS|FAIL) spare mapping' $(SPARE_MAPPING_DIR)/mapping.log \
	  || { echo "FAIL spare mapping: no result in $(SPARE_MAPPING_DIR)/mapping.log"; status=1; }; \
	test $$status -eq 0

# The version 2 repeat again, on the metal-only change of version 3 without
# the spares that it uses, with the pool's reserve on the base and after the
# change
SPARE_REPEAT_DIR     ?= $(CHECKS)/spare_mapping_repeat
SPARE_REPEAT_CHANGED ?= build/ilv_top_meco1/final.def

.PHONY: check-spare-mapping-repeat
check-spare-mapping-repeat: scripts/spare_mapping.py
	$(call need_files,spare mapping repeat,$(SPARE_MAPPING_ECO) $(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST) \
	  $(SPARE_REPEAT_CHANGED))
	@mkdir -p $(SPARE_REPEAT_DIR)
	@status=0; python3 scripts/spare_mapping.py --reach $(SPARE_REACH) --table $(SPARE_REPEAT_DIR)/pieces.tsv \
	  --exclude-used $(SPARE_REPEAT_CHANGED) $(SPARE_MAPPING_ECO) $(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST) \
	  > $(SPARE_REPEAT_DIR)/mapping.log 2>&1 || status=1; \
	cat $(SPARE_REPEAT_DIR)/mapping.log; \
	grep -qE '^(PASS|FAIL) spare mapping' $(SPARE_REPEAT_DIR)/mapping.log \
	  || { echo "FAIL spare mapping repeat: no result in $(SPARE_REPEAT_DIR)/mapping.log"; status=1; }; \
	test $$status -eq 0

# The frame controller fix, change (b), mapped onto free spares of the base
# within SPARE_REACH um of its state, window and set state registers
SPARE_FIX_DIR ?= $(CHECKS)/spare_mapping_b

.PHONY: check-spare-mapping-b
check-spare-mapping-b: scripts/spare_fix_mapping.py scripts/spare_mapping.py
	$(call need_files,frame controller fix,$(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST))
	@mkdir -p $(SPARE_FIX_DIR)
	@status=0; python3 scripts/spare_fix_mapping.py --reach $(SPARE_REACH) --table $(SPARE_FIX_DIR)/gates.tsv \
	  $(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST) > $(SPARE_FIX_DIR)/mapping.log 2>&1 || status=1; \
	cat $(SPARE_FIX_DIR)/mapping.log; \
	grep -qE '^(PASS|FAIL) frame controller fix' $(SPARE_FIX_DIR)/mapping.log \
	  || { echo "FAIL frame controller fix: no result in $(SPARE_FIX_DIR)/mapping.log"; status=1; }; \
	test $$status -eq 0

# Distance from every standard cell of the routing band to its nearest free
# spare of each kind, on the base or without the spares that a changed
# layout (BAND_CHANGED) uses. It reads the spare top's LEF files.
BAND_DIR     ?= $(CHECKS)/band_distance
BAND_CHANGED ?=

.PHONY: check-band-distance
ifneq ($(DESIGN),ilv_top_spare)
check-band-distance:
	@$(MAKE) --no-print-directory $@ DESIGN_CONFIG=flow/ilv_top_spare/config.mk
else
check-band-distance: scripts/band_distance.py scripts/spare_check.py
	$(call need_files,band distance,$(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST) $(BAND_CHANGED))
	@mkdir -p $(BAND_DIR)
	@status=0; python3 scripts/band_distance.py --reach $(SPARE_REACH) --table $(BAND_DIR)/band.tsv \
	  $(if $(BAND_CHANGED),--exclude-used $(BAND_CHANGED)) $(SPARE_MAPPING_BASE) $(SPARE_MAPPING_LIST) \
	  --lef $(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS) > $(BAND_DIR)/band.log 2>&1 || status=1; \
	cat $(BAND_DIR)/band.log; \
	grep -qE '^band distance: [0-9]+ band cells' $(BAND_DIR)/band.log \
	  || { echo "FAIL band distance: no result in $(BAND_DIR)/band.log"; status=1; }; \
	test $$status -eq 0
endif

# The top's sign-off run, whose port references the flat check reads, is
# made again first when it is missing or older than the top's layout. Its
# verdict is the sign-off's own and does not count here. So is the ECO's.
TOP_SIGNOFF = build/signoff/ilv_top
ECO_SIGNOFF = build/signoff/ilv_top_eco1
V2_SIGNOFF  = build/signoff/ilv_top_v2
SPARE_SIGNOFF = build/signoff/ilv_top_spare
MECO_SIGNOFF  = build/signoff/ilv_top_meco1
REVB_SIGNOFF  = build/signoff/ilv_top_revb
GRADE_SIGNOFF = build/signoff/ilv_top_1100
M64_SIGNOFF   = build/signoff/ilv_top_m64
SOCKET_1100   = build/signoff/ilv_top_1100_socket

# The grade's testbench runs at its own clocks
GRADE_BENCH_CHECKS ?= check-mux-1100 check-workload-1100 check-counters-1100

# The derivative's layout checks are revision B's, and its function checks
# those of its bench patch, wrapper and netlist
M64_TOP_CHECKS = check-scan check-util check-flat check-congestion check-lane-window check-flat-hold \
                 check-lane-window-tree check-lane-window-routed check-clock-join "check-hold HOLD_BUFFER_LIMIT=300" \
                 check-lane-arrival
M64_FUNCTION_CHECKS ?= check-wrapper-m64 equiv-m64 equiv-m64-revb check-pins-m64 check-mutants-m64 check-netlist-m64

# Every check that applies to the lane, then those of the top once it is
# routed, then each check on its faulty inputs. A failing check does not stop the others, and the lane's final
# database is taken as it stands (-o), so that the clock check never starts
# the flow.
checks:
	@failures=0; \
	for target in check-scan check-util check-xstate "check-xstate NETLIST=synth" check-mux check-clocks; do \
	  $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_lane/config.mk LEVEL=lane \
	    -o build/ilv_lane/results/6_final.odb || failures=$$((failures + 1)); \
	done; \
	if [ -f build/ilv_top/results/6_final.odb ]; then \
	  if [ ! -f $(TOP_SIGNOFF)/report.json ] || [ build/ilv_top/final.def -nt $(TOP_SIGNOFF)/report.json ] \
	     || [ build/ilv_top/final.gds -nt $(TOP_SIGNOFF)/report.json ]; then \
	    echo "The top's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top.toml > build/signoff/ilv_top.log 2>&1; tail -1 build/signoff/ilv_top.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top/config.mk LEVEL=top || failures=$$((failures + 1)); \
	  done; \
	else \
	  echo "FAIL top checks: build/ilv_top/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	$(MAKE) --no-print-directory check-pins || failures=$$((failures + 1)); \
	if [ -f build/ilv_top_eco1/results/6_final.odb ]; then \
	  if [ ! -f $(ECO_SIGNOFF)/report.json ] || [ build/ilv_top_eco1/final.def -nt $(ECO_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_eco1/final.gds -nt $(ECO_SIGNOFF)/report.json ]; then \
	    echo "The ECO's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_eco1.toml > build/signoff/ilv_top_eco1.log 2>&1; \
	    tail -1 build/signoff/ilv_top_eco1.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_eco1/config.mk || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk \
	    XSTATE_JSON=designs/ilv_top_eco1.json XSTATE_DIR=$(CHECKS)/xstate_eco1_rtl || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=synth \
	    XSTATE_SYNTH="build/ilv_top_eco1/synth.v build/ilv_lane/synth.v" XSTATE_DIR=$(CHECKS)/xstate_eco1_synth \
	    || failures=$$((failures + 1)); \
	  DESIGN_JSON=designs/ilv_top_eco1.json sh tests/run_pin_checks.sh || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-eco-bench || failures=$$((failures + 1)); \
	else \
	  echo "FAIL ECO checks: build/ilv_top_eco1/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_top_v2/results/6_final.odb ]; then \
	  if [ ! -f $(V2_SIGNOFF)/report.json ] || [ build/ilv_top_v2/final.def -nt $(V2_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_v2/final.gds -nt $(V2_SIGNOFF)/report.json ]; then \
	    echo "The version 2 top's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_v2.toml > build/signoff/ilv_top_v2.log 2>&1; \
	    tail -1 build/signoff/ilv_top_v2.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion "check-hold HOLD_BUFFER_LIMIT=981"; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_v2/config.mk || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk \
	    XSTATE_JSON=designs/ilv_top_v2.json XSTATE_DIR=$(CHECKS)/xstate_v2_rtl || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=synth \
	    XSTATE_SYNTH="build/ilv_top_v2/synth.v build/ilv_lane/synth.v" XSTATE_DIR=$(CHECKS)/xstate_v2_synth \
	    || failures=$$((failures + 1)); \
	  DESIGN_JSON=designs/ilv_top_v2.json sh tests/run_pin_checks.sh || failures=$$((failures + 1)); \
	else \
	  echo "FAIL version 2 checks: build/ilv_top_v2/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_lane_spare/results/6_final.odb ]; then \
	  for target in check-scan check-util check-mux check-clocks check-spares "check-hold HOLD_BUFFER_LIMIT=755"; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_lane_spare/config.mk \
	      -o build/ilv_lane_spare/results/6_final.odb || failures=$$((failures + 1)); \
	  done; \
	else \
	  echo "FAIL spare lane checks: build/ilv_lane_spare/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_top_spare/results/6_final.odb ]; then \
	  if [ ! -f $(SPARE_SIGNOFF)/report.json ] || [ build/ilv_top_spare/final.def -nt $(SPARE_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_spare/final.gds -nt $(SPARE_SIGNOFF)/report.json ]; then \
	    echo "The spare top's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_spare.toml > build/signoff/ilv_top_spare.log 2>&1; \
	    tail -1 build/signoff/ilv_top_spare.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion check-lane-window check-spares \
	                "check-hold HOLD_BUFFER_LIMIT=546" check-spare-mapping; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_spare/config.mk || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk \
	    XSTATE_JSON=designs/ilv_top_spare.json XSTATE_DIR=$(CHECKS)/xstate_spare_rtl || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=synth \
	    XSTATE_SYNTH="build/ilv_top_spare/synth.v build/ilv_lane_spare/synth.v" XSTATE_DIR=$(CHECKS)/xstate_spare_synth \
	    || failures=$$((failures + 1)); \
	  DESIGN_JSON=designs/ilv_top_spare.json sh tests/run_pin_checks.sh || failures=$$((failures + 1)); \
	else \
	  echo "FAIL spare top checks: build/ilv_top_spare/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_top_meco1/results/6_final.odb ]; then \
	  if [ ! -f $(MECO_SIGNOFF)/report.json ] || [ build/ilv_top_meco1/final.def -nt $(MECO_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_meco1/final.gds -nt $(MECO_SIGNOFF)/report.json ]; then \
	    echo "The metal-only change's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_meco1.toml > build/signoff/ilv_top_meco1.log 2>&1; \
	    tail -1 build/signoff/ilv_top_meco1.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion check-lane-window \
	                "check-hold HOLD_BUFFER_LIMIT=546"; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_meco1/config.mk || failures=$$((failures + 1)); \
	  done; \
	  for target in check-spares-meco1 check-spare-mapping-repeat check-spare-mapping-b check-band-distance \
	                "check-band-distance BAND_CHANGED=build/ilv_top_meco1/final.def BAND_DIR=$(CHECKS)/band_distance_meco1"; do \
	    $(MAKE) --no-print-directory $$target || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk XSTATE_PLUSARGS=+freeze_counters \
	    XSTATE_JSON=designs/ilv_top_meco1.json XSTATE_DIR=$(CHECKS)/xstate_meco1_rtl || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=synth \
	    XSTATE_PLUSARGS=+freeze_counters XSTATE_SYNTH="build/ilv_top_meco1/synth.v build/ilv_lane_spare/synth.v" \
	    XSTATE_DIR=$(CHECKS)/xstate_meco1_synth || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=final \
	    XSTATE_PLUSARGS=+freeze_counters \
	    XSTATE_SYNTH="build/ilv_top_meco1/results/6_final.v build/ilv_lane_spare/results/6_final.v" \
	    XSTATE_DIR=$(CHECKS)/xstate_meco1_final || failures=$$((failures + 1)); \
	  DESIGN_JSON=designs/ilv_top_meco1.json sh tests/run_pin_checks.sh || failures=$$((failures + 1)); \
	else \
	  echo "FAIL metal-only change checks: build/ilv_top_meco1/results/6_final.odb does not exist"; \
	  failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_top_revb/results/6_final.odb ]; then \
	  if [ ! -f $(REVB_SIGNOFF)/report.json ] || [ build/ilv_top_revb/final.def -nt $(REVB_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_revb/final.gds -nt $(REVB_SIGNOFF)/report.json ]; then \
	    echo "Revision B's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_revb.toml > build/signoff/ilv_top_revb.log 2>&1; \
	    tail -1 build/signoff/ilv_top_revb.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion check-lane-window check-flat-hold \
	                check-lane-window-tree check-lane-window-routed check-clock-join "check-hold HOLD_BUFFER_LIMIT=300"; do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_revb/config.mk || failures=$$((failures + 1)); \
	  done; \
	  for target in check-spares-revb check-congestion-revb check-spare-mapping-revb check-netlist check-netlist-sdf \
	                check-netlist-fec; do \
	    $(MAKE) --no-print-directory $$target || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk XSTATE_PLUSARGS=+freeze_counters \
	    XSTATE_JSON=designs/ilv_top_revb.json XSTATE_DIR=$(CHECKS)/xstate_revb_rtl || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=synth \
	    XSTATE_PLUSARGS=+freeze_counters XSTATE_SYNTH="build/ilv_top_revb/synth.v build/ilv_lane_spare/synth.v" \
	    XSTATE_DIR=$(CHECKS)/xstate_revb_synth || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=final \
	    XSTATE_PLUSARGS=+freeze_counters \
	    XSTATE_SYNTH="build/ilv_top_revb/results/6_final.v build/ilv_lane_spare/results/6_final.v" \
	    XSTATE_DIR=$(CHECKS)/xstate_revb_final || failures=$$((failures + 1)); \
	  DESIGN_JSON=designs/ilv_top_revb.json sh tests/run_pin_checks.sh || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-pairing || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-lock-loss || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-relock || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-reenable || failures=$$((failures + 1)); \
	else \
	  echo "FAIL revision B checks: build/ilv_top_revb/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_lane_1100/results/6_final.odb ]; then \
	  for target in check-scan check-util check-mux check-clocks check-spares "check-hold HOLD_BUFFER_LIMIT=755" \
	                $(GRADE_LANE_CHECKS); do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_lane_1100/config.mk \
	      -o build/ilv_lane_1100/results/6_final.odb || failures=$$((failures + 1)); \
	  done; \
	else \
	  echo "FAIL grade 1100 lane checks: build/ilv_lane_1100/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_top_1100/results/6_final.odb ]; then \
	  if [ ! -f $(GRADE_SIGNOFF)/report.json ] || [ build/ilv_top_1100/final.def -nt $(GRADE_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_1100/final.gds -nt $(GRADE_SIGNOFF)/report.json ]; then \
	    echo "The grade 1100 top's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_1100.toml > build/signoff/ilv_top_1100.log 2>&1; \
	    tail -1 build/signoff/ilv_top_1100.log; \
	  fi; \
	  if [ ! -f $(SOCKET_1100)/report.json ] || [ build/ilv_top_1100/final.def -nt $(SOCKET_1100)/report.json ]; then \
	    echo "The grade 1100 top's timing at 1.0 GHz is missing or older than its layout, and is made again"; \
	    signoff run signoff/gap/ilv_top_1100_socket.toml --only timing --out $(SOCKET_1100) \
	      > build/signoff/ilv_top_1100_socket.log 2>&1; tail -1 build/signoff/ilv_top_1100_socket.log; \
	  fi; \
	  for target in check-scan check-util check-flat check-congestion check-lane-window check-flat-hold \
	                check-lane-window-tree check-lane-window-routed check-clock-join "check-hold HOLD_BUFFER_LIMIT=300" \
	                $(GRADE_TOP_CHECKS); do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_1100/config.mk || failures=$$((failures + 1)); \
	  done; \
	  for target in check-spares-revb check-congestion-revb check-spare-mapping-revb; do \
	    $(MAKE) --no-print-directory $$target REVB_BUILD=build/ilv_top_1100 REVB_CONFIG=flow/ilv_top_1100/config.mk \
	      || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=synth \
	    XSTATE_PLUSARGS=+freeze_counters XSTATE_SYNTH="build/ilv_top_1100/synth.v build/ilv_lane_1100/synth.v" \
	    XSTATE_DIR=$(CHECKS)/xstate_1100_synth || failures=$$((failures + 1)); \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=final \
	    XSTATE_PLUSARGS=+freeze_counters \
	    XSTATE_SYNTH="build/ilv_top_1100/results/6_final.v build/ilv_lane_1100/results/6_final.v" \
	    XSTATE_DIR=$(CHECKS)/xstate_1100_final || failures=$$((failures + 1)); \
	  for target in $(GRADE_BENCH_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failures=$$((failures + 1)); \
	  done; \
	else \
	  echo "FAIL grade 1100 checks: build/ilv_top_1100/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	if [ -f build/ilv_top_m64/results/6_final.odb ]; then \
	  if [ ! -f $(M64_SIGNOFF)/report.json ] || [ build/ilv_top_m64/final.def -nt $(M64_SIGNOFF)/report.json ] \
	     || [ build/ilv_top_m64/final.gds -nt $(M64_SIGNOFF)/report.json ]; then \
	    echo "The derivative's sign-off run is missing or older than its layout, and is made again"; \
	    mkdir -p build/signoff; signoff run signoff/ilv_top_m64.toml > build/signoff/ilv_top_m64.log 2>&1; \
	    tail -1 build/signoff/ilv_top_m64.log; \
	  fi; \
	  for target in $(M64_TOP_CHECKS); do \
	    $(MAKE) --no-print-directory $$target DESIGN_CONFIG=flow/ilv_top_m64/config.mk || failures=$$((failures + 1)); \
	  done; \
	  for target in check-spares-revb check-congestion-revb check-spare-mapping-revb; do \
	    $(MAKE) --no-print-directory $$target REVB_BUILD=build/ilv_top_m64 REVB_CONFIG=flow/ilv_top_m64/config.mk \
	      || failures=$$((failures + 1)); \
	  done; \
	  $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk XSTATE_PLUSARGS=+freeze_counters \
	    XSTATE_JSON=designs/ilv_top_m64.json XSTATE_MODELS=build/ilv_top_m64/src/tb/models \
	    XSTATE_DIR=$(CHECKS)/xstate_m64_rtl || failures=$$((failures + 1)); \
	  for netlist in synth final; do \
	    case $$netlist in synth) top=build/ilv_top_m64/synth.v; lane=build/ilv_lane_spare/synth.v ;; \
	      final) top=build/ilv_top_m64/results/6_final.v; lane=build/ilv_lane_spare/results/6_final.v ;; esac; \
	    $(MAKE) --no-print-directory check-xstate DESIGN_CONFIG=flow/ilv_lane/config.mk NETLIST=$$netlist \
	      XSTATE_PLUSARGS=+freeze_counters XSTATE_SYNTH="$$top $$lane" \
	      XSTATE_SRAM_MODEL=$(FLOW_PLATFORM_DIR)/verilog/fakeram_256x64.v \
	      XSTATE_DIR=$(CHECKS)/xstate_m64_$$netlist || failures=$$((failures + 1)); \
	  done; \
	  for target in $(M64_FUNCTION_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failures=$$((failures + 1)); \
	  done; \
	else \
	  echo "FAIL derivative M64 checks: build/ilv_top_m64/results/6_final.odb does not exist"; failures=$$((failures + 1)); \
	fi; \
	for target in check-read-edge check-read-edge-netlist check-read-edge-sdf check-write-count; do \
	  $(MAKE) --no-print-directory $$target || failures=$$((failures + 1)); \
	done; \
	sh tests/check_bad_inputs.sh || failures=$$((failures + 1)); \
	echo "checks: $$failures failing"; test $$failures -eq 0

include power.mk

# Checks of revision B's spares, congestion and timing, and the directed
# testbench cases
include scripts/revb_spare_checks.mk
include scripts/revb_timing_checks.mk
include scripts/grade_checks.mk
include tests/directed.mk
include tests/netlist.mk
include tests/grade_1100.mk
include tests/m64_wrapper.mk
include tests/m64_bench.mk
include tests/pairing.mk
