# ----------------------------------------------------------------------------
# m64_wrapper.mk : bank wrapper bench and equivalence of the M64 derivative
# ----------------------------------------------------------------------------
include tools/m64.mk

WRAPPER_CONFIG       = flow/ilv_top_m64/config.mk
WRAPPER_REVB_CONFIG  = flow/ilv_top_revb/config.mk
WRAPPER_BUILD        = build/ilv_top_m64
WRAPPER_REVB_BUILD   = build/ilv_top_revb
WRAPPER_SOURCE      ?= build/ilv_top_m64/src
WRAPPER_REVB_SOURCE ?= build/ilv_top_revb/src
WRAPPER_DIR         ?= $(CHECKS)/m64_wrapper

.PHONY: check-wrapper-m64 equiv-m64 equiv-m64-revb wrapper-source

# Every target runs on the derivative's configuration
ifneq ($(DESIGN),ilv_top_m64)
check-wrapper-m64 equiv-m64 equiv-m64-revb:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $@ DESIGN_CONFIG=$(WRAPPER_CONFIG)
else

# Each copy is made in its own configuration's build folder, whatever BUILD
# says, because a stamp of the other configuration there would have the
# copy made again.
wrapper-source:
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=$(WRAPPER_CONFIG) BUILD=$(WRAPPER_BUILD) > /dev/null
	@test -f $(WRAPPER_SOURCE)/rtl/ilv_sram_2x256x64.sv \
	  || { echo "FAIL m64 wrapper: no two-half wrapper in $(WRAPPER_SOURCE)"; exit 1; }

# ----------------------------------------------------------------------------
# Directed bench
# ----------------------------------------------------------------------------
# The two-half wrapper as patched must match the released 256x128 wrapper
# in every cycle, and each faulty copy of it must fail. The 256x64 model is
# the one in the derivative's bench patch unless PAIR_MODEL_64 names one.
PAIR_DIR = $(WRAPPER_DIR)/sram_pair
PAIR_RUN = +seed=1

check-wrapper-m64: wrapper-source
	@PAIR_MODEL_64='$(PAIR_MODEL_64)' sh tests/run_sram_pair.sh prepare $(WRAPPER_SOURCE) $(PAIR_DIR)
	@for name in $$(cat $(PAIR_DIR)/cases.txt); do \
	  status=0; timeout 300 $(call simulate_one,$(PAIR_DIR)/$$name/files.f,ilv_sram_pair_tb,$(PAIR_RUN), \
	    $(PAIR_DIR)/$$name/sim.log) || status=$$?; \
	  echo $$status > $(PAIR_DIR)/$$name/status; \
	done
	@sh tests/run_sram_pair.sh judge $(PAIR_DIR)

# ----------------------------------------------------------------------------
# Netlist against the derivative's RTL
# ----------------------------------------------------------------------------
# The synthesized netlist of the derivative, with its sixteen halves and
# four lanes compared at their pins. A copy of it with the write data of
# bank 0's halves swapped must show a difference.
#
# A swap of the read data is not used as the faulty input. It reaches the
# ports only after a complete set has been written and read, and the check
# ran out of its 900 s budget without an answer on it.
NETLIST_EQUIV_DIR = $(WRAPPER_DIR)/equiv_netlist
NETLIST_SWAP      = { line[NR] = $$0 } \
  /^ *fakeram_256x64 \\u_bank0\.u_ram_(low|high) / { half = $$2 } \
  half != "" && /^ *\.wd_in\(/ { data[half] = NR } \
  /^ *\);/ { half = "" } \
  END { low = data["\\u_bank0.u_ram_low"]; high = data["\\u_bank0.u_ram_high"]; \
        if (!low || !high) exit 1; \
        swap = line[low]; line[low] = line[high]; line[high] = swap; \
        for (number = 1; number <= NR; number++) print line[number] }

equiv-m64: wrapper-source $(BUILD)/synth/synth.v
	@rm -rf $(NETLIST_EQUIV_DIR)
	@mkdir -p $(NETLIST_EQUIV_DIR)
	@echo "equivalence of $(BUILD)/synth/synth.v with the RTL in $(WRAPPER_SOURCE)"
	$(call equiv_reference,$(NETLIST_EQUIV_DIR),rtl,$(FLOW_VERILOG_FILES),)
	$(call equiv_netlist,$(NETLIST_EQUIV_DIR),netlist,$(BUILD)/synth)
	$(call equiv_prove,$(NETLIST_EQUIV_DIR),netlist_against_rtl,rtl,netlist,0)

# Faulty copy
	$(call equiv_copy,$(NETLIST_EQUIV_DIR),netlist,swapped)
	@awk '$(NETLIST_SWAP)' $(NETLIST_EQUIV_DIR)/in/netlist.v > $(NETLIST_EQUIV_DIR)/in/swapped.v \
	  || { echo "FAIL equiv-m64: no write data pins of bank 0's halves in the netlist"; exit 1; }
	@test "$$(diff $(NETLIST_EQUIV_DIR)/in/netlist.v $(NETLIST_EQUIV_DIR)/in/swapped.v | grep -c '^>')" -eq 2 \
	  || { echo "FAIL equiv-m64: the faulty netlist does not differ in exactly two lines"; exit 1; }
	$(call equiv_prove,$(NETLIST_EQUIV_DIR),swapped_halves_against_rtl,rtl,swapped,1)

# ----------------------------------------------------------------------------
# Derivative's RTL against revision B's
# ----------------------------------------------------------------------------
# The two RTLs hold no memory that could be paired, so each bank wrapper is
# a black box with the same ports (ilv_sram_256x128 in revision B,
# ilv_sram_2x256x64 in the derivative). The derivative is synthesized with
# its wrapper as a box and proved equal to that netlist, whose box is then
# renamed and proved equal to revision B. A copy of the derivative that
# feeds bank 2 its write data with the halves crossed must show a
# difference against revision B.
REVB_EQUIV_DIR  = $(WRAPPER_DIR)/equiv_revb
REVB_EQUIV_BAD  = $(REVB_EQUIV_DIR)/bank2_data_halves
REVB_EQUIV_FROM = $(abspath $(WRAPPER_SOURCE))/%
REVB_EQUIV_RTL  = $(filter-out %/ilv_sram_2x256x64.sv,\
                    $(patsubst $(REVB_EQUIV_FROM),$(abspath $(WRAPPER_REVB_SOURCE))/%,$(FLOW_VERILOG_FILES)))
REVB_EQUIV_BAD_RTL = $(patsubst $(REVB_EQUIV_FROM),$(abspath $(REVB_EQUIV_BAD))/%,$(FLOW_VERILOG_FILES))

equiv-m64-revb: wrapper-source
	@$(MAKE) --no-print-directory eco-source DESIGN_CONFIG=$(WRAPPER_REVB_CONFIG) BUILD=$(WRAPPER_REVB_BUILD) > /dev/null
	$(call need_files,equiv-m64-revb,$(REVB_EQUIV_RTL))
	@rm -rf $(REVB_EQUIV_DIR)
	@mkdir -p $(REVB_EQUIV_DIR)
	@echo "equivalence of the RTL in $(WRAPPER_SOURCE) with the RTL in $(WRAPPER_REVB_SOURCE), bank wrappers as boxes"
	$(call equiv_reference,$(REVB_EQUIV_DIR),revb,$(REVB_EQUIV_RTL),ilv_sram_256x128)
	$(call equiv_reference,$(REVB_EQUIV_DIR),m64,$(FLOW_VERILOG_FILES),ilv_sram_2x256x64)
	$(call equiv_synthesis,$(REVB_EQUIV_DIR),m64_boxed,$(filter-out %/ilv_sram_2x256x64.sv,$(FLOW_VERILOG_FILES)),m64)
	$(call equiv_prove,$(REVB_EQUIV_DIR),m64_netlist_against_m64_rtl,m64,m64_boxed,0)
	$(call equiv_rename_box,$(REVB_EQUIV_DIR),m64_boxed,m64_renamed,m64,revb)
	$(call equiv_prove,$(REVB_EQUIV_DIR),m64_netlist_against_revb_rtl,revb,m64_renamed,0)

# Faulty copy
	@mkdir -p $(REVB_EQUIV_BAD)
	@cp -r $(WRAPPER_SOURCE)/rtl $(REVB_EQUIV_BAD)/
	@sed -i 's/\.wd_in   (sram_data\[2\])/.wd_in   ({sram_data[2][63:0], sram_data[2][127:64]})/' \
	  $(REVB_EQUIV_BAD)/rtl/ilv_top.sv
	@test "$$(diff $(WRAPPER_SOURCE)/rtl/ilv_top.sv $(REVB_EQUIV_BAD)/rtl/ilv_top.sv | grep -c '^>')" -eq 1 \
	  || { echo "FAIL equiv-m64-revb: the faulty copy does not differ in exactly one line"; exit 1; }
	$(call equiv_reference,$(REVB_EQUIV_DIR),bad,$(REVB_EQUIV_BAD_RTL),ilv_sram_2x256x64)
	$(call equiv_synthesis,$(REVB_EQUIV_DIR),bad_boxed,$(filter-out %/ilv_sram_2x256x64.sv,$(REVB_EQUIV_BAD_RTL)),bad)
	$(call equiv_rename_box,$(REVB_EQUIV_DIR),bad_boxed,bad_renamed,bad,revb)
	$(call equiv_prove,$(REVB_EQUIV_DIR),bank2_data_halves_against_revb_rtl,revb,bad_renamed,1)

endif
