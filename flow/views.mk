# hand-off views of both levels, written from the routed databases into build/views/LEVEL
HANDOFF = $(BUILD)/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
# the sign-off helper that the constraints source for the port budgets
SDC_HELPER ?= /opt/signoff/sdc.tcl
MEMORY_LEFS_ALL = $(foreach memory,$(MEMORIES_ALL),$(SRAM_DIR)/lef/$(memory).lef)

define handoff_rules
HANDOFF_SPEF_$(1) = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
HANDOFF_SDC_$(1) = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)
HANDOFF_CELL_$(1) = $(addprefix $(HANDOFF)/$(1)/$(1),.lef _slow.lib _typ.lib _fast.lib)
HANDOFF_LAYOUT_$(1) = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v
HANDOFF_FILES_$(1) = $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_SDC_$(1)) $$(HANDOFF_CELL_$(1)) $$(HANDOFF_LAYOUT_$(1))

.PHONY: views-$(1)
views: views-$(1)
views-$(1): $$(HANDOFF_FILES_$(1))

# extracted parasitics, scaled for each corner as sign-off reads them
$(HANDOFF)/stamps/$(1).spef.sig: $(RESULTS_$(1))/6_final.odb FORCE
	$$(call sign,$(RESULTS_$(1))/6_final.spef flow/scripts/views_spef.tcl flow/scripts/corner_spef.tcl)
$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF)/stamps/$(1).spef.sig
	tclsh flow/scripts/views_spef.tcl $(RESULTS_$(1))/6_final.spef $(1) $(HANDOFF)/$(1)

# constraints of each mode, evaluated on the routed layout with its parasitics at every corner
# The timer's own copy of each goes to evaluated/ for the read-back check.
$(HANDOFF)/stamps/$(1).sdc.sig: $$(HANDOFF_SPEF_$(1)) FORCE
	$$(call sign,$(RESULTS_$(1))/6_final.odb $$(HANDOFF_SPEF_$(1)) $(wildcard $(CURDIR)/constraints/$(1).*.sdc) \
	  $(SDC_HELPER) flow/scripts/handoff_sdc.tcl $$(VIEWS_FOR_$(1)),$(HANDOFF_CORNERS) $(HANDOFF_MODES))
$$(HANDOFF_SDC_$(1)) &: $(HANDOFF)/stamps/$(1).sdc.sig
	@mkdir -p $(HANDOFF)/evaluated
	for mode in $(HANDOFF_MODES); do \
	  $(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$$$mode \
	    CORNERS="$(HANDOFF_CORNERS)" VIEWS_MODE=$$$$mode VIEWS_DIR=$(HANDOFF)/$(1) \
	    VIEWS_EVALUATED=$(HANDOFF)/evaluated/$(1).$$$$mode.sdc > /dev/null || \
	    { tail -20 $(WORK_$(1))/logs/views_sdc_$$$$mode.log; exit 1; }; done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# the partition's abstract, Liberty, GDS and netlist are those that the top's flow reads
$(HANDOFF)/stamps/pimc_branch.views.sig: $(VIEWS_FOR_pimc) FORCE
	$(call sign,$(VIEWS_FOR_pimc) $(VIEWS)/pimc_branch.v)
$(HANDOFF_CELL_pimc_branch) $(HANDOFF_LAYOUT_pimc_branch) &: $(HANDOFF)/stamps/pimc_branch.views.sig
	@mkdir -p $(HANDOFF)/pimc_branch
	cp $(addprefix $(VIEWS)/pimc_branch,.lef _slow.lib _typ.lib _fast.lib .gds .v) $(HANDOFF)/pimc_branch/

# the top's abstract and Liberty, written as the partition's are, one corner a session from constraints
# without the driving cell
$(HANDOFF)/stamps/pimc.views.sig: $(RESULTS_pimc)/6_final.odb FORCE
	$(call sign,$(addprefix $(RESULTS_pimc)/,6_final.odb 6_final.sdc 6_final.spef) $(VIEWS_FOR_pimc) \
	  flow/scripts/write_views.tcl flow/scripts/corner_spef.tcl,$(HANDOFF_CORNERS))
$(HANDOFF_CELL_pimc) &: $(HANDOFF)/stamps/pimc.views.sig
	grep -v set_driving_cell $(RESULTS_pimc)/6_final.sdc > $(RESULTS_pimc)/6_final.views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(ORFS_pimc) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(HANDOFF)/pimc > /dev/null || \
	    { tail -20 $(WORK_pimc)/logs/views_$$corner.log; exit 1; }; done

# the top's GDS, already merged with the partitions and memories, and its netlist with the partition as a
# module and the memories as empty modules
$(HANDOFF)/stamps/pimc.layout.sig: $(RESULTS_pimc)/6_final.gds $(VIEWS_FOR_pimc) FORCE
	$(call sign,$(addprefix $(RESULTS_pimc)/,6_final.gds 6_final.v) $(VIEWS)/pimc_branch.v $(MEMORY_LEFS_ALL) \
	  scripts/write_handoff_netlist.py)
$(HANDOFF_LAYOUT_pimc) &: $(HANDOFF)/stamps/pimc.layout.sig
	cp $(RESULTS_pimc)/6_final.gds $(HANDOFF)/pimc/pimc.gds
	$(PYTHON) scripts/write_handoff_netlist.py --top $(RESULTS_pimc)/6_final.v --partition $(VIEWS)/pimc_branch.v \
	  $(addprefix --lef ,$(MEMORY_LEFS_ALL)) --output $(HANDOFF)/pimc/pimc.v
