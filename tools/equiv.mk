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

# reference from the RTL, without the scan outputs that the RTL ties low
define equiv_reference
$(EQUIV_BUILD)/$(1)/inputs/reference.v: $(SYNTH_RTL_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	$(EQUIV_REFERENCE_TOOL) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS_$(1))) $$(addprefix --blackbox ,$$(EQUIV_BLACKBOX_$(1))) \
	  --remove-port scan_out --ignore-assertions --findings $$(@D)/findings.txt -o $$@ $(SYNTH_RTL_$(1)) > $$(@D)/reference.log 2>&1 || \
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
  echo "hints: ['$(EQUIV_STAGES)/$(1)/stages']"; \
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
equiv-$(1): $(EQUIV_BUILD)/$(1)/inputs/reference.v netlist-$(1)
	cp $$(NETLIST_FUNCTIONAL_$(1)) $(EQUIV_BUILD)/$(1)/inputs/netlist.v
	@$$(call equiv_job,$(1),$(EQUIV_BUILD)/$(1))
	@$$(call equiv_run,$(EQUIV_BUILD)/$(1)); exit $$$$status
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
