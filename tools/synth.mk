# synthesis of both levels
SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 3
SYNTH_BUILD ?= $(CURDIR)/build/synth
SYNTH_PYTHON ?= python3

# packages ahead of the modules that import them
synth_sources = $(filter rtl/common/%_pkg.sv,$(1)) $(filter-out rtl/common/%,$(filter %_pkg.sv,$(1))) $(filter-out %_pkg.sv,$(1))
SYNTH_RTL_pimc_branch = $(call synth_sources,$(sort $(wildcard rtl/common/*.sv rtl/branch/*.sv)))
SYNTH_RTL_pimc = $(call synth_sources,$(sort $(wildcard rtl/common/*.sv rtl/branch/*.sv rtl/top/*.sv)))
SYNTH_NETLISTS = $(SYNTH_BUILD)/pimc_branch/synth.v $(SYNTH_BUILD)/pimc/synth.v

# one rule for each level, the partition a black box at the top; a failed run leaves no netlist behind
define synth_rules
$(SYNTH_BUILD)/$(1)/synth.v: tools/synth.tcl $$(SYNTH_RTL_$(1)) $(wildcard constraints/$(1).*.sdc)
	@mkdir -p $$(@D)
	@rm -f $$@
	PDK_ROOT=$(PDK_ROOT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $$(@D) constraints/$(1).func.sdc \
	  $$(SYNTH_RTL_$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
endef
$(foreach level,pimc_branch pimc,$(eval $(call synth_rules,$(level))))

# cell counts by unit and level, for the run record
.PHONY: synth-counts
synth-counts: $(SYNTH_NETLISTS)
	$(SYNTH_PYTHON) scripts/cell_counts.py --top pimc --block pimc_branch \
	  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(SYNTH_NETLISTS) > $(SYNTH_BUILD)/counts.txt
	@cat $(SYNTH_BUILD)/counts.txt

# the top from the patched copy of the RTL (eco/eco.mk), with the same script and settings
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_SYNTH_RTL_pimc = $(patsubst rtl/%,$(ECO_RTL)/%,$(SYNTH_RTL_pimc))
$(ECO_SYNTH)/pimc/synth.v: tools/synth.tcl $(ECO_RTL_STAMP) $(wildcard constraints/pimc.*.sdc)
	@mkdir -p $(@D)
	@rm -f $@
	PDK_ROOT=$(PDK_ROOT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl pimc $(@D) constraints/pimc.func.sdc \
	  $(ECO_SYNTH_RTL_pimc) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/pimc/synth.v
