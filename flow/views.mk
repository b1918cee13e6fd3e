# hand-off views of both levels, written from the routed databases into build/views/LEVEL
HANDOFF = $(BUILD)/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
# the sign-off helper that the constraints source for the port budgets
SDC_HELPER ?= /opt/signoff/sdc.tcl
STA ?= sta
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
$(HANDOFF)/stamps/$(1).spef.sig: $(FINAL_RESULTS_$(1))/6_final.odb FORCE
	$$(call sign,$(FINAL_RESULTS_$(1))/6_final.spef flow/scripts/views_spef.tcl flow/scripts/corner_spef.tcl)
$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF)/stamps/$(1).spef.sig
	tclsh flow/scripts/views_spef.tcl $(FINAL_RESULTS_$(1))/6_final.spef $(1) $(HANDOFF)/$(1)

# constraints of each mode, evaluated on the routed layout with its parasitics at every corner
# The timer's own copy of each goes to evaluated/ for the read-back check.
$(HANDOFF)/stamps/$(1).sdc.sig: $$(HANDOFF_SPEF_$(1)) FORCE
	$$(call sign,$(FINAL_RESULTS_$(1))/6_final.odb $$(HANDOFF_SPEF_$(1)) $(wildcard $(CURDIR)/constraints/$(1).*.sdc) \
	  $(SDC_HELPER) flow/scripts/handoff_sdc.tcl $$(VIEWS_FOR_$(1)),$(HANDOFF_CORNERS) $(HANDOFF_MODES))
$$(HANDOFF_SDC_$(1)) &: $(HANDOFF)/stamps/$(1).sdc.sig
	@mkdir -p $(HANDOFF)/evaluated
	for mode in $(HANDOFF_MODES); do \
	  $(FINAL_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$$$mode \
	    CORNERS="$(HANDOFF_CORNERS)" $(SIGNOFF_CELLS) VIEWS_MODE=$$$$mode VIEWS_DIR=$(HANDOFF)/$(1) \
	    VIEWS_EVALUATED=$(HANDOFF)/evaluated/$(1).$$$$mode.sdc > /dev/null || \
	    { tail -20 $(FINAL_WORK_$(1))/logs/views_sdc_$$$$mode.log; exit 1; }; done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# the partition's abstract, Liberty, GDS and netlist are those that the top's flow reads
$(HANDOFF)/stamps/pimc_branch.views.sig: $(VIEWS_FOR_pimc) FORCE
	$(call sign,$(VIEWS_FOR_pimc) $(VIEWS)/pimc_branch.v $(FINAL_RESULTS_pimc_branch)/6_final.odb flow/scripts/handoff_netlist.tcl)
$(HANDOFF_CELL_pimc_branch) $(HANDOFF_LAYOUT_pimc_branch) &: $(HANDOFF)/stamps/pimc_branch.views.sig
	@mkdir -p $(HANDOFF)/pimc_branch
	cp $(addprefix $(VIEWS)/pimc_branch,.lef _slow.lib _typ.lib _fast.lib .gds) $(HANDOFF)/pimc_branch/
	$(FINAL_ORFS_pimc_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	  VIEWS_NETLIST=$(HANDOFF)/pimc_branch/pimc_branch.v > /dev/null || \
	  { tail -20 $(FINAL_WORK_pimc_branch)/logs/views_netlist.log; exit 1; }

# the top's abstract and Liberty, written as the partition's are, one corner a session from constraints
# without the driving cell
$(HANDOFF)/stamps/pimc.views.sig: $(FINAL_RESULTS_pimc)/6_final.odb FORCE
	$(call sign,$(addprefix $(FINAL_RESULTS_pimc)/,6_final.odb 6_final.sdc 6_final.spef) $(VIEWS_FOR_pimc) \
	  flow/scripts/write_views.tcl flow/scripts/corner_spef.tcl,$(HANDOFF_CORNERS))
$(HANDOFF_CELL_pimc) &: $(HANDOFF)/stamps/pimc.views.sig
	grep -v set_driving_cell $(FINAL_RESULTS_pimc)/6_final.sdc > $(FINAL_RESULTS_pimc)/6_final.views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(FINAL_ORFS_pimc) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner $(SIGNOFF_CELLS) VIEWS_DIR=$(HANDOFF)/pimc > /dev/null || \
	    { tail -20 $(FINAL_WORK_pimc)/logs/views_$$corner.log; exit 1; }; done

# the top's GDS, already merged with the partitions and memories, and its netlist with the partition as a
# module and the memories as empty modules
# Both netlists keep the antenna diodes, whose pins load the nets that the SPEF describes.
$(HANDOFF)/stamps/pimc.layout.sig: $(FINAL_RESULTS_pimc)/6_final.gds $(VIEWS_FOR_pimc) $(HANDOFF_LAYOUT_pimc_branch) FORCE
	$(call sign,$(addprefix $(FINAL_RESULTS_pimc)/,6_final.gds 6_final.odb) $(HANDOFF)/pimc_branch/pimc_branch.v \
	  $(MEMORY_LEFS_ALL) scripts/write_handoff_netlist.py flow/scripts/handoff_netlist.tcl)
$(HANDOFF_LAYOUT_pimc) &: $(HANDOFF)/stamps/pimc.layout.sig
	cp $(FINAL_RESULTS_pimc)/6_final.gds $(HANDOFF)/pimc/pimc.gds
	$(FINAL_ORFS_pimc) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	  VIEWS_NETLIST=$(HANDOFF)/pimc/pimc.flat.v > /dev/null || \
	  { tail -20 $(FINAL_WORK_pimc)/logs/views_netlist.log; exit 1; }
	$(PYTHON) scripts/write_handoff_netlist.py --top $(HANDOFF)/pimc/pimc.flat.v \
	  --partition $(HANDOFF)/pimc_branch/pimc_branch.v \
	  $(addprefix --lef ,$(MEMORY_LEFS_ALL)) --output $(HANDOFF)/pimc/pimc.v
	rm -f $(HANDOFF)/pimc/pimc.flat.v

# the check of the views: each level's files, Liberty, GDS and netlist, and for each mode the hand-off SDC
# read back on the routed layout, the views timed at the slow corner by a plain timer under the project's
# constraints and under the hand-off SDC, and hold of the fast views (the fast Liberty of the cells, the memories
# and, at the top, the partition, with the fast SPEF, as a chip's timer reads them) against the project's
# constraints on them and against the routed layout timed by the flow at the fast corner
CHECK_VIEWS = $(HANDOFF)/check
VIEWS_CLOCKS_pimc_branch = clk_br
VIEWS_CLOCKS_pimc = clk_core clk_tx clk_rx clk_reg
VIEWS_HOLD_CORNER = fast
# the hardened partition, whose instances' pins the figures of the top follow into and out of
VIEWS_BLOCKS = pimc_branch
# libraries of a level at a corner (level, corner, folder of the partition's views)
views_libs = $(call corner_libs,$(2)) $(if $(filter pimc,$(1)),$(3)/pimc_branch_$(2).lib)
# a plain timer on a level's views at a corner (level, corner, folder of the partition's views)
views_timer = VIEWS_TOP=$(1) VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(1),$(2),$(3))" \
  VIEWS_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEWS_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef VIEWS_BLOCKS="$(VIEWS_BLOCKS)"
views_logs = LOG_DIR=$(1) REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

# sessions of one mode at the slow corner and the read-back (level, mode, folder of the SDC under test, folder of
# the logs), then those of hold at the fast corner
# The blank line before endef keeps each expansion of a loop on lines of its own.
define views_sessions
mkdir -p $(4)
$(FINAL_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_slack.tcl RUN_LOG_NAME_STEM=flow_$(2) CORNERS=slow $(SIGNOFF_CELLS) \
  VIEWS_MODE=$(2) VIEWS_DIR=$(HANDOFF)/$(1) VIEWS_BLOCKS="$(VIEWS_BLOCKS)" NUM_CORES=$(CHECK_THREADS) \
  $(call views_logs,$(4)) > /dev/null || { tail -20 $(4)/flow_$(2).log; exit 1; }
$(FINAL_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_slack.tcl RUN_LOG_NAME_STEM=readback_$(2) \
  CORNERS="$(HANDOFF_CORNERS)" $(SIGNOFF_CELLS) VIEWS_MODE=$(2) VIEWS_DIR=$(HANDOFF)/$(1) VIEWS_SDC=$(3)/$(1).$(2).sdc \
  VIEWS_WRITTEN=$(4)/readback_$(2).sdc NUM_CORES=$(CHECK_THREADS) $(call views_logs,$(4)) > /dev/null || \
  { tail -20 $(4)/readback_$(2).log; exit 1; }
$(call views_timer,$(1),slow,$(HANDOFF)/pimc_branch) VIEWS_MODE=$(2) VIEWS_CONSTRAINTS=$(CURDIR)/constraints/$(1).$(2).sdc \
  VIEWS_REPORT=$(4)/project_$(2).rpt $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/handoff_timing.tcl \
  > $(4)/project_$(2).log 2>&1 || { tail -20 $(4)/project_$(2).log; exit 1; }
$(call views_timer,$(1),slow,$(HANDOFF)/pimc_branch) VIEWS_MODE=$(2) VIEWS_SDC=$(3)/$(1).$(2).sdc VIEWS_REPORT=$(4)/handoff_$(2).rpt \
  $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/handoff_timing.tcl \
  > $(4)/handoff_$(2).log 2>&1 || { tail -20 $(4)/handoff_$(2).log; exit 1; }
$(call views_hold_sessions,$(1),$(2),$(3),$(4),$(HANDOFF)/pimc_branch)
endef

# sessions of hold at the fast corner (level, mode, folder of the SDC under test, folder of the logs, folder of the
# partition's views that the top reads): the routed layout in the flow's timer, then the views in a plain one
# under the project's constraints and under the hand-off SDC
define views_hold_sessions
mkdir -p $(4)
$(FINAL_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_slack.tcl RUN_LOG_NAME_STEM=flow_$(2)_$(VIEWS_HOLD_CORNER) \
  CORNERS=$(VIEWS_HOLD_CORNER) $(SIGNOFF_CELLS) VIEWS_MODE=$(2) VIEWS_DIR=$(HANDOFF)/$(1) VIEWS_BLOCKS="$(VIEWS_BLOCKS)" \
  NUM_CORES=$(CHECK_THREADS) $(call views_logs,$(4)) > /dev/null || \
  { tail -20 $(4)/flow_$(2)_$(VIEWS_HOLD_CORNER).log; exit 1; }
$(call views_timer,$(1),$(VIEWS_HOLD_CORNER),$(5)) VIEWS_MODE=$(2) VIEWS_CONSTRAINTS=$(CURDIR)/constraints/$(1).$(2).sdc \
  VIEWS_REPORT=$(4)/project_$(2)_$(VIEWS_HOLD_CORNER).rpt $(STA) -no_init -threads $(CHECK_THREADS) -exit \
  scripts/handoff_timing.tcl > $(4)/project_$(2)_$(VIEWS_HOLD_CORNER).log 2>&1 || \
  { tail -20 $(4)/project_$(2)_$(VIEWS_HOLD_CORNER).log; exit 1; }
$(call views_timer,$(1),$(VIEWS_HOLD_CORNER),$(5)) VIEWS_MODE=$(2) VIEWS_SDC=$(3)/$(1).$(2).sdc \
  VIEWS_REPORT=$(4)/handoff_$(2)_$(VIEWS_HOLD_CORNER).rpt $(STA) -no_init -threads $(CHECK_THREADS) -exit \
  scripts/handoff_timing.tcl > $(4)/handoff_$(2)_$(VIEWS_HOLD_CORNER).log 2>&1 || \
  { tail -20 $(4)/handoff_$(2)_$(VIEWS_HOLD_CORNER).log; exit 1; }

endef

views_judge = $(PYTHON) scripts/check_views.py --level $(1) --views $(2) --check $(3) --evaluated $(HANDOFF)/evaluated \
  --clocks $(VIEWS_CLOCKS_$(1)) $(addprefix --macro ,$(MEMORIES_ALL)) --hold-corner $(VIEWS_HOLD_CORNER)

.PHONY: check-views check-views-pimc_branch check-views-pimc check-views-bad
check-views: check-views-pimc_branch check-views-pimc

check-views-pimc_branch: views-pimc_branch
	$(foreach mode,$(HANDOFF_MODES),$(call views_sessions,pimc_branch,$(mode),$(HANDOFF)/pimc_branch,$(CHECK_VIEWS)/pimc_branch))
	$(call views_judge,pimc_branch,$(HANDOFF)/pimc_branch,$(CHECK_VIEWS)/pimc_branch)

check-views-pimc: views-pimc views-pimc_branch
	$(foreach mode,$(HANDOFF_MODES),$(call views_sessions,pimc,$(mode),$(HANDOFF)/pimc,$(CHECK_VIEWS)/pimc))
	VIEWS_TOP=pimc VIEWS_LIBS="$(call corner_libs,slow)" VIEWS_NETLIST=$(HANDOFF)/pimc/pimc.v \
	  $(STA) -no_init -exit scripts/read_handoff_netlist.tcl > $(CHECK_VIEWS)/pimc/netlist.log 2>&1 || \
	  { tail -20 $(CHECK_VIEWS)/pimc/netlist.log; exit 1; }
	$(call views_judge,pimc,$(HANDOFF)/pimc,$(CHECK_VIEWS)/pimc) --netlist-log $(CHECK_VIEWS)/pimc/netlist.log

# the check once on the partition's functional SDC with one input budget 1 ns tighter: the read-back and
# the timing at the inputs must both find it (exit 1); then once on the top read with a copy of the partition's
# fast Liberty whose clock-to-output arcs are 0.1 ns slower: hold at the fast corner must differ from the routed
# layout's on the paths out of the partitions and nowhere else (exit 1)
VIEWS_BAD = $(CHECK_VIEWS)/pimc_branch_bad
VIEWS_FAST_BAD = $(CHECK_VIEWS)/pimc_fast_bad
check-views-bad: views-pimc_branch views-pimc
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/views
	ln -s $(HANDOFF)/pimc_branch/* $(VIEWS_BAD)/views/
	rm $(VIEWS_BAD)/views/pimc_branch.func.sdc
	$(PYTHON) tests/cases/views_bad/change_budget.py --sdc $(HANDOFF)/pimc_branch/pimc_branch.func.sdc \
	  --output $(VIEWS_BAD)/views/pimc_branch.func.sdc
	$(call views_sessions,pimc_branch,func,$(VIEWS_BAD)/views,$(VIEWS_BAD))
	@status=0; $(call views_judge,pimc_branch,$(VIEWS_BAD)/views,$(VIEWS_BAD)) --modes func \
	  > $(VIEWS_BAD)/judge.txt || status=$$?; cat $(VIEWS_BAD)/judge.txt; test $$status -eq 1 && \
	  grep -q "^FAIL views.pimc_branch.readback.func " $(VIEWS_BAD)/judge.txt && \
	  grep -q "^FAIL views.pimc_branch.timing.func .*input_setup" $(VIEWS_BAD)/judge.txt && \
	  echo "check-views-bad: the changed budget was found"
	@rm -rf $(VIEWS_FAST_BAD) && mkdir -p $(VIEWS_FAST_BAD)/partition
	ln -s $(HANDOFF)/pimc_branch/* $(VIEWS_FAST_BAD)/partition/
	rm $(VIEWS_FAST_BAD)/partition/pimc_branch_fast.lib
	$(PYTHON) tests/cases/views_fast_bad/slow_clock_to_output.py --lib $(HANDOFF)/pimc_branch/pimc_branch_fast.lib \
	  --change 0.1 --output $(VIEWS_FAST_BAD)/partition/pimc_branch_fast.lib
	$(call views_hold_sessions,pimc,func,$(HANDOFF)/pimc,$(VIEWS_FAST_BAD),$(VIEWS_FAST_BAD)/partition)
	@status=0; $(call views_judge,pimc,$(HANDOFF)/pimc,$(VIEWS_FAST_BAD)) --modes func --parts hold \
	  > $(VIEWS_FAST_BAD)/judge.txt || status=$$?; cat $(VIEWS_FAST_BAD)/judge.txt; test $$status -eq 1 && \
	  test "$$(grep -c '^FAIL' $(VIEWS_FAST_BAD)/judge.txt)" -eq 1 && \
	  grep -q "^FAIL views.pimc.holdflow.func fast, .*block_out_hold" $(VIEWS_FAST_BAD)/judge.txt && \
	  echo "check-views-bad: the slower clock-to-output of the fast view was found"
