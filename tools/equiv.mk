# checker, reference writer and budget
EQUIV_TOOL ?= eqcheck
EQUIV_REFERENCE_TOOL ?= gatesyn
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 2

# eqcheck refuses a path through a symbolic link, and build/ may be one
EQUIV_BUILD = $(shell realpath -m $(BUILD))/equiv
EQUIV_STAGES = $(shell realpath -m $(SYNTH_BUILD))

EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS_pimc_branch = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBS_pimc = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BLACKBOX_pimc = pimc_branch

# every clock of the level
EQUIV_CLOCKS_pimc_branch = clk_br
EQUIV_CLOCKS_pimc = clk_core clk_tx clk_rx clk_reg

# The partition is compared in functional mode, with test_mode held too, so that the control rule can stay on:
# the reset bypass mux that test_mode selects is a clear whose glitches the rule cannot rule out.
# The top has several clocks, so the rule is off there and test_mode stays free.
EQUIV_CONSTANTS_pimc_branch = scan_en: 0, test_mode: 0
EQUIV_CONSTANTS_pimc = scan_en: 0
EQUIV_RULES_pimc = control_rule: off

# RTL, folder and hints of each level's proof: the ECO'd top is proved against the patched copy of the RTL and
# guided by its synthesis, release 1.3's top against rtl/
EQUIV_RTL_pimc_branch = $(SYNTH_RTL_pimc_branch)
EQUIV_DIR_pimc_branch = $(EQUIV_BUILD)/pimc_branch
EQUIV_HINTS_pimc_branch = $(EQUIV_STAGES)/pimc_branch/stages
ifeq ($(TOP_LAYOUT),eco)
EQUIV_RTL_pimc = $(ECO_SYNTH_RTL_pimc)
EQUIV_DIR_pimc = $(EQUIV_BUILD)/pimc_eco
EQUIV_HINTS_pimc = $(shell realpath -m $(ECO_SYNTH))/pimc/stages
EQUIV_NEEDS_pimc = $(ECO_RTL_STAMP) $(ECO_SYNTH)/pimc/synth.v
else
EQUIV_RTL_pimc = $(SYNTH_RTL_pimc)
EQUIV_DIR_pimc = $(EQUIV_BUILD)/pimc
EQUIV_HINTS_pimc = $(EQUIV_STAGES)/pimc/stages
endif

# reference from the RTL, without the scan outputs that the RTL ties low
define equiv_reference
$(EQUIV_DIR_$(1))/inputs/reference.v: $(EQUIV_RTL_$(1)) $(EQUIV_NEEDS_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	$(EQUIV_REFERENCE_TOOL) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS_$(1))) $$(addprefix --blackbox ,$$(EQUIV_BLACKBOX_$(1))) \
	  --remove-port scan_out --ignore-assertions --findings $$(@D)/findings.txt -o $$@ $(EQUIV_RTL_$(1)) > $$(@D)/reference.log 2>&1 || \
	  { cat $$(@D)/reference.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_reference,$(level))))

# job file of a level, in the folder that eqcheck runs in, with its inputs one folder below
# The references hold x (an index that can pass the end of an array), so an x may take any value,
# and that needs free registers.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(call equiv_list,$(EQUIV_LIBS_$(1)))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call equiv_list,$(EQUIV_CLOCKS_$(1)))]"; \
  echo "constants: {$(EQUIV_CONSTANTS_$(1))}"; \
  $(if $(EQUIV_RULES_$(1)),echo "$(EQUIV_RULES_$(1))";) \
  echo "hints: ['$(EQUIV_HINTS_$(1))']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef
equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(foreach item,$(1),'$(item)'))

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or a tool fault
define equiv_run
cd $(1) && status=0 && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
  grep -h "Verdict" $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out
endef

.PHONY: equiv equiv-bad
define equiv_rules
.PHONY: equiv-$(1)
equiv: equiv-$(1)
equiv-$(1): $(EQUIV_DIR_$(1))/inputs/reference.v netlist-$(1)
	cp $$(NETLIST_FUNCTIONAL_$(1)) $(EQUIV_DIR_$(1))/inputs/netlist.v
	@$$(call equiv_job,$(1),$(EQUIV_DIR_$(1)))
	@$$(call equiv_run,$(EQUIV_DIR_$(1))); exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# the partition's netlist with its out_valid driver inverted must be found different (exit 1)
EQUIV_BAD = $(EQUIV_BUILD)/pimc_branch_bad
equiv-bad: $(EQUIV_BUILD)/pimc_branch/inputs/reference.v netlist-pimc_branch
	@mkdir -p $(EQUIV_BAD)/inputs
	cp $(EQUIV_BUILD)/pimc_branch/inputs/reference.v $(EQUIV_BUILD)/pimc_branch/inputs/reference.v.boxes $(EQUIV_BAD)/inputs/
	$(PYTHON) tests/cases/equiv_bad/invert_output.py --netlist $(NETLIST_FUNCTIONAL_pimc_branch) --port out_valid \
	  --output $(EQUIV_BAD)/inputs/netlist.v
	@$(call equiv_job,pimc_branch,$(EQUIV_BAD))
	@$(call equiv_run,$(EQUIV_BAD)); test $$status -eq 1

# release 1.3's finished top, which lacks the patch, must not be proved equal to the patched RTL
# The checker finds no relation between the registers there and ends with no answer (exit 2), since the first
# difference lies a soft reset deep, so exit 1 and exit 2 both count as caught here.
EQUIV_ECO_BAD = $(EQUIV_BUILD)/pimc_eco_bad
.PHONY: equiv-eco-bad
equiv-eco-bad: $(EQUIV_BUILD)/pimc_eco/inputs/reference.v
	@mkdir -p $(EQUIV_ECO_BAD)/inputs
	cp $(EQUIV_BUILD)/pimc_eco/inputs/reference.v $(EQUIV_BUILD)/pimc_eco/inputs/reference.v.boxes $(EQUIV_ECO_BAD)/inputs/
	$(MAKE) --no-print-directory TOP_LAYOUT=release FLOW_LAST_STAGE=6_final NETLIST_OUT=$(EQUIV_ECO_BAD)/netlist netlist-pimc
	cp $(EQUIV_ECO_BAD)/netlist/pimc/6_final.functional.v $(EQUIV_ECO_BAD)/inputs/netlist.v
	@$(call equiv_job,pimc,$(EQUIV_ECO_BAD))
	@$(call equiv_run,$(EQUIV_ECO_BAD)); test $$status -eq 1 -o $$status -eq 2

# ---------------------------------------------------------------------------------------------------
# the current RTL of each level against release 1.0's RTL, so that changes that keep the function,
# such as clock gates on register banks, are proved to keep it
# The golden is release 1.0's RTL, taken from git, as gatesyn ref writes it. The candidate is the current
# RTL as synthesized by tools/synth.tcl, since eqcheck reads a netlist of cells on that side alone (a
# reference's word cells are refused) and recognizes a library clock gate there as the enable of its
# flip-flops. The scan outputs stay on both sides: the RTL ties them low, synthesis by tie cells.
RELEASE_1_0_COMMIT = 215110c870c273350f3fc7319566bbdfbe0f3d7b
EQUIV_RELEASE_WALL_S ?= 1800
EQUIV_RELEASE_THREADS ?= 4
EQUIV_RELEASE = $(EQUIV_BUILD)/release
EQUIV_RELEASE_SYNTH_THREADS ?= $(SYNTH_THREADS)

# release 1.0's RTL files of a level, listed as tools/synth.mk lists the current ones
equiv_release_files = $(shell git ls-tree --name-only $(RELEASE_1_0_COMMIT) rtl/common/ rtl/branch/ rtl/top/ 2>/dev/null)
EQUIV_RELEASE_RTL_pimc_branch = $(call synth_sources,$(sort $(filter rtl/common/%.sv rtl/branch/%.sv,$(equiv_release_files))))
EQUIV_RELEASE_RTL_pimc = $(call synth_sources,$(sort $(filter rtl/common/%.sv rtl/branch/%.sv rtl/top/%.sv,$(equiv_release_files))))

# Registers are free, not paired one to one: the partition's golden holds x (the read of gradient past the
# end of its array), which needs golden_x: dont_care, and synthesis removes registers that nothing reads,
# which the golden keeps (in the top's basis_gen, among others). eqcheck still pairs the registers by name
# where it can. Mode strict claims equal outputs from the first frame, with no ticks left unseen.
# race: hold takes an edge at the end of a clear as settled: a bank whose gate is open in reset (|| !rst_n in its
# enable) would else load at the edge where its reset ends, which the recovery and removal checks rule out.
# scan_en, the clock gates' test enable, is held at 0; test_mode as in the jobs above.
define equiv_release_job
{ echo "input_paths:"; \
  echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/golden.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(call equiv_list,$(EQUIV_LIBS_$(1)))]"; \
  echo "mode: strict"; \
  echo "registers: free"; \
  echo "golden_x: dont_care"; \
  echo "race: hold"; \
  echo "coarse_cells: true"; \
  echo "clock_gates: as_enables"; \
  echo "clock: [$(call equiv_list,$(EQUIV_CLOCKS_$(1)))]"; \
  echo "constants: {$(EQUIV_CONSTANTS_$(1))}"; \
  $(if $(EQUIV_RULES_$(1)),echo "$(EQUIV_RULES_$(1))";) \
  echo "hints: ['$(3)']"; \
  echo "budget_wall_s: $(EQUIV_RELEASE_WALL_S)"; \
  echo "threads: $(EQUIV_RELEASE_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef

# release 1.0's RTL into folder 2, and its reference into 2/inputs; a checkout without the commit fails
define equiv_release_golden
git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null || \
  { echo "equiv-release: release 1.0 ($(RELEASE_1_0_COMMIT)) is not in this checkout;" \
      "fetch it (git fetch --unshallow, or git fetch origin $(RELEASE_1_0_COMMIT)) and run again"; exit 1; }; \
rm -rf $(2)/golden $(2)/inputs && mkdir -p $(2)/golden $(2)/inputs && \
git archive $(RELEASE_1_0_COMMIT) rtl | tar -x -C $(2)/golden && \
cd $(2)/golden && $(EQUIV_REFERENCE_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
  $(addprefix --blackbox ,$(EQUIV_BLACKBOX_$(1))) --ignore-assertions --findings $(2)/inputs/findings.txt \
  -o $(2)/inputs/golden.v $(EQUIV_RELEASE_RTL_$(1)) > $(2)/inputs/golden.log 2>&1 || \
  { cat $(2)/inputs/golden.log; exit 1; }
endef

.PHONY: equiv-release equiv-release-bad
define equiv_release_rules
.PHONY: equiv-release-$(1)
equiv-release: equiv-release-$(1)
equiv-release-$(1): $(SYNTH_BUILD)/$(1)/synth.v
	@$$(call equiv_release_golden,$(1),$(EQUIV_RELEASE)/$(1))
	cp $$< $(EQUIV_RELEASE)/$(1)/inputs/netlist.v
	@$$(call equiv_release_job,$(1),$(EQUIV_RELEASE)/$(1),$(EQUIV_STAGES)/$(1)/stages)
	@$$(call equiv_run,$(EQUIV_RELEASE)/$(1)); exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_release_rules,$(level))))

# a copy of the current RTL with one bank's enable changed in the partition's register unit must be found
# different (exit 1): the first clock gate's enable inverted, or, in a unit without gates, a register enable
# widened (tests/cases/equiv_release_bad/change_enable.py); the copy is synthesized as the partition is
EQUIV_RELEASE_BAD = $(EQUIV_RELEASE)/pimc_branch_bad
EQUIV_RELEASE_BAD_UNIT ?= rtl/branch/branch_regs.sv
equiv-release-bad: $(SYNTH_RTL_pimc_branch) tools/synth.tcl constraints/pimc_branch.func.sdc
	@$(call equiv_release_golden,pimc_branch,$(EQUIV_RELEASE_BAD))
	rm -rf $(EQUIV_RELEASE_BAD)/rtl $(EQUIV_RELEASE_BAD)/synth && mkdir -p $(EQUIV_RELEASE_BAD)/synth
	cp -r rtl $(EQUIV_RELEASE_BAD)/
	$(PYTHON) tests/cases/equiv_release_bad/change_enable.py --unit $(EQUIV_RELEASE_BAD)/$(EQUIV_RELEASE_BAD_UNIT)
	cd $(EQUIV_RELEASE_BAD) && PDK_ROOT=$(PDK_ROOT) SYNTH_THREADS=$(EQUIV_RELEASE_SYNTH_THREADS) $(SYNTH_TOOL) \
	  $(CURDIR)/tools/synth.tcl pimc_branch $(EQUIV_RELEASE_BAD)/synth $(CURDIR)/constraints/pimc_branch.func.sdc \
	  $(SYNTH_RTL_pimc_branch) > $(EQUIV_RELEASE_BAD)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_RELEASE_BAD)/synth/synth.log; exit 1; }
	cp $(EQUIV_RELEASE_BAD)/synth/synth.v $(EQUIV_RELEASE_BAD)/inputs/netlist.v
	@$(call equiv_release_job,pimc_branch,$(EQUIV_RELEASE_BAD),$(EQUIV_RELEASE_BAD)/synth/stages)
	@$(call equiv_run,$(EQUIV_RELEASE_BAD)); test $$status -eq 1
