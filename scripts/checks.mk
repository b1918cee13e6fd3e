# stage whose layout is checked
FLOW_LAST_STAGE ?= 3_place
CHECK_THREADS ?= 2
NETLIST_OUT = $(BUILD)/netlist
HIERARCHY_OUT = $(BUILD)/hierarchy
CLOCK_TREE = $(if $(filter 1_% 2_% 3_%,$(FLOW_LAST_STAGE)),0,1)

# each run of the flow's own tool writes its log here, never into the flow's build folders
# Only the finished top can be the ECO's (TOP_LAYOUT); its earlier stages are those of release 1.3.
stage_orfs = $(if $(filter 6_final,$(FLOW_LAST_STAGE)),$(FINAL_ORFS_$(1)),$(ORFS_$(1)))
define stage_run
$(call stage_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(2) STAGE=$(FLOW_LAST_STAGE) NUM_CORES=$(CHECK_THREADS) \
  LOG_DIR=$(NETLIST_OUT)/$(1)/logs REPORTS_DIR=$(NETLIST_OUT)/$(1)/reports OBJECTS_DIR=$(NETLIST_OUT)/$(1)/objects \
  NETLIST_DIR=$(NETLIST_OUT)/$(1) PARASITICS_DIR=$(NETLIST_OUT)/$(1) > /dev/null || \
  { tail -20 $(NETLIST_OUT)/$(1)/logs/$(2).log; exit 1; }
endef

# the netlist of the stage, a copy without scan outputs for the comparison with the RTL, and parasitic
# estimates from the placement, which are the same at every corner since the platform has one set of layer values
# They are written afresh on every call and name no flow target, because the flow's stage signatures
# hold the command line and any variable given there would rebuild the layout.
# The finished layout is timed with the flow's extracted SPEF, or with sign-off's by corner where given.
define netlist_rules
NETLIST_LAST_$(1) = $(NETLIST_OUT)/$(1)/$(FLOW_LAST_STAGE).v
NETLIST_FUNCTIONAL_$(1) = $(NETLIST_OUT)/$(1)/$(FLOW_LAST_STAGE).functional.v
PARASITICS_$(1) ?= $$(if $$(filter 6_final,$$(FLOW_LAST_STAGE)),$(FINAL_RESULTS_$(1))/6_final.spef,$(NETLIST_OUT)/$(1)/$$(FLOW_LAST_STAGE)_slow.spef)
PARASITICS_$(1)_slow ?= $$(PARASITICS_$(1))
PARASITICS_$(1)_fast ?= $$(PARASITICS_$(1))
PARASITICS_$(1)_typ ?= $$(PARASITICS_$(1))

.PHONY: netlist-$(1)
netlists: netlist-$(1)
netlist-$(1):
	$(call stage_run,$(1),write_netlist)
	$(call stage_run,$(1),estimate_parasitics)
endef
.PHONY: netlists
$(foreach level,$(LEVELS),$(eval $(call netlist_rules,$(level))))

# flat design: libraries by corner, both netlists, each level's parasitics, constraints by mode
CORNER_SUFFIX_slow = slow_1p08V_125C
CORNER_SUFFIX_typ = typ_1p20V_25C
CORNER_SUFFIX_fast = fast_1p32V_m55C
CELL_SUFFIX_fast = fast_1p32V_m40C
MEMORIES_ALL = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(or $(CELL_SUFFIX_$(1)),$(CORNER_SUFFIX_$(1))).lib \
  $(foreach memory,$(MEMORIES_ALL),$(SRAM_DIR)/lib/$(memory)_$(CORNER_SUFFIX_$(1)).lib)
FLAT_SDC_func ?= constraints/pimc.func.sdc
FLAT_SDC_shift ?= constraints/pimc.shift.sdc
FLAT_ENV = FLAT_TOP=pimc FLAT_PARTITION=pimc_branch FLAT_CLOCK_TREE=$(CLOCK_TREE) \
  FLAT_NETLISTS="$(NETLIST_LAST_pimc_branch) $(NETLIST_LAST_pimc)" \
  $(foreach corner,slow fast typ,FLAT_LIBS_$(corner)="$(call corner_libs,$(corner))" \
    FLAT_SPEF_$(corner)=$(PARASITICS_pimc_$(corner)) FLAT_PARTITION_SPEF_$(corner)=$(PARASITICS_pimc_branch_$(corner))) \
  FLAT_SDC_func="$(FLAT_SDC_func)" FLAT_SDC_shift="$(FLAT_SDC_shift)" \
  FLAT_SCALE_SPEF=$(if $(filter 6_final,$(FLOW_LAST_STAGE)),1,0) FLAT_SCRATCH=$(HIERARCHY_OUT)/$(2)_spef

# targets of the clock tree
CLOCK_ENV = CLOCK_DOMAINS="clk_core:clk_core,clk_br* clk_tx:clk_tx clk_rx:clk_rx clk_reg:clk_reg" \
  CLOCK_INSERTION_LIMITS="clk_core:5.1 clk_tx:2.7 clk_rx:2.7" CLOCK_SKEW_LIMIT=0.6 CLOCK_LEVEL_SKEW_LIMIT=0.8
RESET_ENV = TIE_CELLS="sg13g2_tiehi sg13g2_tielo"

# a run prints the script's own lines and keeps the whole log; the caller judges its status
define flat_run
mkdir -p $(HIERARCHY_OUT); status=0; \
  $(FLAT_ENV) $(3) FLAT_MODES="$(4)" FLAT_CORNERS="$(5)" FLAT_REPORT=$(HIERARCHY_OUT)/$(2).rpt \
  $(OPENROAD_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/$(1).tcl > $(HIERARCHY_OUT)/$(2).log 2>&1 || status=$$?; \
  grep -v -e '^\[' -e '^read ' -e '^wrote ' -e '^generated-by' $(HIERARCHY_OUT)/$(2).log
endef

.PHONY: check-hierarchy check-flat-timing check-clocks check-resets check-channels
check-hierarchy: check-flat-timing check-clocks check-resets check-channels

check-flat-timing: netlists
	@$(call flat_run,flat_timing,flat_timing,,func shift,slow fast); exit $$status

check-clocks: netlists
	@$(call flat_run,clock_insertion,clocks,$(CLOCK_ENV),func,slow); exit $$status

check-resets: netlists
	@$(call flat_run,reset_release,resets,$(RESET_ENV),func,slow typ fast); exit $$status

check-channels:
	$(PYTHON) scripts/check_channels.py --def $(if $(filter 6_final,$(FLOW_LAST_STAGE)),$(FINAL_RESULTS_pimc),$(RESULTS_pimc))/$(FLOW_LAST_STAGE).def --lef $(VIEWS)/pimc_branch.lef --limit 40

# each check once on a bad input: it must find the fault (exit 1), not merely fail to run
.PHONY: check-hierarchy-bad
LATE_BRANCH = FLAT_SDC_func="$(FLAT_SDC_func) tests/cases/hierarchy_bad/late_branch.sdc"
check-hierarchy-bad: netlists
	@$(call flat_run,flat_timing,bad_flat_timing,$(LATE_BRANCH),func shift,slow fast); \
	  test $$status -eq 1 && grep -q "FAIL (setup in func_slow" $(HIERARCHY_OUT)/bad_flat_timing.log
	@$(call flat_run,clock_insertion,bad_clocks,$(CLOCK_ENV) $(LATE_BRANCH),func,slow); \
	  test $$status -eq 1 && grep -q "between the top and u_branch2" $(HIERARCHY_OUT)/bad_clocks.log
	@$(call flat_run,reset_release,bad_resets,$(RESET_ENV) $(LATE_BRANCH),func,slow typ fast); \
	  test $$status -eq 1 && grep -q "removal slow .* at u_branch2/" $(HIERARCHY_OUT)/bad_resets.log
	@status=0; $(PYTHON) scripts/check_channels.py --def tests/cases/channels_bad/pimc.def \
	  --lef tests/cases/channels_bad/pimc_branch.lef --limit 40 || status=$$?; \
	  test $$status -eq 1
	@echo "check-hierarchy-bad: every check found its fault"
