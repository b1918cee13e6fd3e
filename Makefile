LEVELS = pimc_branch pimc
NUM_CORES = 6
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
CONVERT ?= convert

BUILD = $(CURDIR)/build
FLOW_BUILD = $(BUILD)/flow
OUTLINE_DIR ?= $(CURDIR)/flow/floorplan
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the cells' Liberty that sign-off reads, for the views and the final reports
SIGNOFF_CELLS = CELL_LIB_DIR=$(PLATFORM_DIR)/lib

include eco/eco.mk
-include tools/synth.mk
include tools/layout.mk

.PHONY: all synth outline floorplan place cts route finish final-report gds views check-floorplan check-floorplan-bad check-stages check-routes check-route-bad pictures FORCE
all: place

# every check of a landing
.PHONY: ci
ci:
	scripts/ci.sh

# netlists and constraints of each level
NETLIST_pimc_branch ?= $(BUILD)/synth/pimc_branch/synth.v
NETLIST_pimc ?= $(BUILD)/synth/pimc/synth.v
SDC_pimc_branch ?= $(CURDIR)/constraints/pimc_branch.func.sdc
SDC_pimc ?= $(CURDIR)/constraints/pimc.func.sdc

synth: $(NETLIST_pimc_branch) $(NETLIST_pimc)

# die, partition and cross from the synthesized cell areas, kept in flow/floorplan
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
       $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
       $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
include flow/scan.mk

outline: $(NETLIST_pimc_branch) $(NETLIST_pimc)
	@mkdir -p $(OUTLINE_DIR)
	cd flow/floorplan && $(PYTHON) outline.py --branch $(NETLIST_pimc_branch) --top $(NETLIST_pimc) \
	  $(addprefix --lef ,$(LEFS)) \
	  --json $(OUTLINE_DIR)/outline.json --make $(OUTLINE_DIR)

# a stage's signature changes only with the content of its inputs and the variables set on the command
# line, so the stage is redone only then; the stage that the own checks read is no setting of any stage
SIGN_IGNORED = FLOW_LAST_STAGE=% FLOORPLAN_STAGE=% TOP_LAYOUT=%
define sign
	@mkdir -p $(dir $@)
	@scratch=$@.$$$$ && sha256sum $(1) > $$scratch.sums && \
	  { awk '{print $$1}' $$scratch.sums; echo '$(2) $(subst ','',$(filter-out $(SIGN_IGNORED),$(-*-command-variables-*-)))'; } > $$scratch.new && \
	  rm -f $$scratch.sums && if cmp -s $$scratch.new $@; then rm -f $$scratch.new; else mv -f $$scratch.new $@; echo "$(notdir $@) changed"; fi
endef

define level_rules
WORK_$(1) = $(FLOW_BUILD)/$(1)
RESULTS_$(1) = $$(WORK_$(1))/results
STAMPS_$(1) = $$(WORK_$(1))/stamps
FLOORPLAN_$(1) = $$(WORK_$(1))/floorplan
# every stage of the top times against the partition's Liberty views, so each stage signs them: views whose timing
# changes under the same abstract leave 1_synth.odb as it was, and the later stages would keep the old results
CONFIG_$(1) = $(CURDIR)/flow/common.mk $(CURDIR)/flow/scan.mk $(CURDIR)/flow/$(1)/config.mk $(OUTLINE_DIR)/$(1).mk $(CURDIR)/tools/layout.mk \
  $(CURDIR)/flow/scripts/layer_rc.tcl $$(VIEWS_FOR_$(1))
CTS_CONFIG_$(1) = $$(CONFIG_$(1)) $(CTS_CONFIG)
ROUTE_CONFIG_$(1) = $$(CTS_CONFIG_$(1)) $(ROUTE_CONFIG)
FINISH_CONFIG_$(1) = $$(ROUTE_CONFIG_$(1)) $(FINISH_CONFIG)
ORFS_$(1) = $$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(WORK_$(1)) RESULTS_DIR=$$(RESULTS_$(1)) LOG_DIR=$$(WORK_$(1))/logs \
  REPORTS_DIR=$$(WORK_$(1))/reports OBJECTS_DIR=$$(WORK_$(1))/objects \
  NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$$(NETLIST_$(1)) SDC_FILE=$$(SDC_$(1)) \
  OUTLINE_DIR=$(OUTLINE_DIR) FLOORPLAN_BUILD=$$(FLOORPLAN_$(1)) $(LAYOUT_ARGS)
DEF_$(1) = $$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1) gds-$(1) picture-$(1) routed-picture-$(1)
synth-$(1): $$(NETLIST_$(1))
floorplan: floorplan-$(1)
place: place-$(1)
cts: cts-$(1)
route: route-$(1)
finish: finish-$(1)
gds: gds-$(1)
pictures: picture-$(1) routed-picture-$(1)

# netlist into the flow's database
# the constraints are sourced where they stand, since they read their neighbours
SDC_ALL_$(1) = $$(SDC_$(1)) $$(wildcard $(CURDIR)/constraints/$(1).*.sdc) $(CURDIR)/flow/scripts/flow_constraints.tcl
$$(STAMPS_$(1))/synth.sig: $$(NETLIST_$(1)) $$(SDC_$(1)) $$(VIEWS_FOR_$(1)) FORCE
	$$(call sign,$$(NETLIST_$(1)) $$(SDC_ALL_$(1)) $$(VIEWS_FOR_$(1)) $$(CONFIG_$(1)),$(NUM_CORES))
$$(RESULTS_$(1))/1_synth.odb: $$(STAMPS_$(1))/synth.sig
	@mkdir -p $$(RESULTS_$(1))
	cp $$(NETLIST_$(1)) $$(RESULTS_$(1))/1_2_yosys.v
	printf 'source %s\nsource %s\n' $$(SDC_$(1)) $(CURDIR)/flow/scripts/flow_constraints.tcl > $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(ORFS_$(1)) do-1_synth

# floorplan: outline, macros and pins, scan flops, rows and power grid
# the placement files are written in a folder of this run's own and renamed into place, since parallel makes in CI
# each run this rule: a reader sees the old file or the new one, never a half-written or missing one
$$(FLOORPLAN_$(1))/macros.tcl: $(OUTLINE_DIR)/outline.json $$(NETLIST_$(1)) FORCE
	@mkdir -p $$(FLOORPLAN_$(1))
	@scratch=$$$$(mktemp -d $$(FLOORPLAN_$(1))/new.XXXXXX) && trap 'rm -rf '$$$$scratch EXIT && \
	  (cd flow/floorplan && $(PYTHON) placement.py --level $(1) --outline $(OUTLINE_DIR)/outline.json \
	  --netlist $$(NETLIST_$(1)) $(addprefix --lef ,$(LEFS)) \
	  --macros $$$$scratch/macros.tcl --pins $$$$scratch/pins.tcl > $$$$scratch/binding.txt) && \
	  for name in macros.tcl pins.tcl binding.txt; do \
	    cmp -s $$$$scratch/$$$$name $$(FLOORPLAN_$(1))/$$$$name || mv -f $$$$scratch/$$$$name $$(FLOORPLAN_$(1))/$$$$name || exit 1; done
$$(STAMPS_$(1))/floorplan.sig: $$(RESULTS_$(1))/1_synth.odb $$(FLOORPLAN_$(1))/macros.tcl FORCE
	$$(call sign,$$(RESULTS_$(1))/1_synth.odb $$(RESULTS_$(1))/1_synth.sdc $$(FLOORPLAN_$(1))/macros.tcl $$(FLOORPLAN_$(1))/pins.tcl \
	  $$(CONFIG_$(1)) $$(addprefix flow/scripts/,scan_replace.tcl memory_registers.tcl stop_gates.tcl tracks.tcl \
  route_layers.tcl rows.tcl pdn_partition.tcl pdn_top.tcl))
$$(RESULTS_$(1))/2_floorplan.odb: $$(STAMPS_$(1))/floorplan.sig
	$$(ORFS_$(1)) do-floorplan
	$$(DEF_$(1)) STAGE=2_floorplan
floorplan-$(1): $$(RESULTS_$(1))/2_floorplan.odb

# placement, with the chains stitched after a first global placement
$$(STAMPS_$(1))/place.sig: $$(RESULTS_$(1))/2_floorplan.odb FORCE
	$$(call sign,$$(RESULTS_$(1))/2_floorplan.odb $$(RESULTS_$(1))/2_floorplan.sdc $$(CONFIG_$(1)) flow/scripts/scan_stitch.tcl \
	  flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl)
$$(RESULTS_$(1))/3_place.odb: $$(STAMPS_$(1))/place.sig
	$$(ORFS_$(1)) do-place
	$$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_repair.tcl RUN_LOG_NAME_STEM=3_5_repair
	$$(DEF_$(1)) STAGE=3_place
	$$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report
place-$(1): $$(RESULTS_$(1))/3_place.odb

# legality, macros, supplies and slack of a stage, open only where the list of open items has it
.PHONY: check-place-$(1)
check-stages: check-place-$(1)
check-place-$(1): $$(RESULTS_$(1))/3_place.odb
	$$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_stage.tcl RUN_LOG_NAME_STEM=3_7_check CHECK_STAGE=3_place > /dev/null
	$(PYTHON) flow/checks/check_stage.py --level $(1) --stage place --log $$(WORK_$(1))/logs/3_7_check.log

# the finished layout, with its extracted wires: also hold, the router's markers and nets without wires
.PHONY: check-route-$(1)
check-routes: check-route-$(1)
check-route-$(1): $$(FINAL_RESULTS_$(1))/6_final.odb
	$$(FINAL_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_stage.tcl RUN_LOG_NAME_STEM=6_7_check CHECK_STAGE=6_final > /dev/null
	$(PYTHON) flow/checks/check_stage.py --level $(1) --stage route --log $$(FINAL_WORK_$(1))/logs/6_7_check.log

# clock tree, routing and the finished layout follow the same pattern, each signed by its own settings
$$(STAMPS_$(1))/cts.sig: $$(RESULTS_$(1))/3_place.odb FORCE
	$$(call sign,$$(RESULTS_$(1))/3_place.odb $$(RESULTS_$(1))/3_place.sdc $$(CTS_CONFIG_$(1)))
$$(RESULTS_$(1))/4_cts.odb: $$(STAMPS_$(1))/cts.sig
	$$(ORFS_$(1)) do-cts
	$$(DEF_$(1)) STAGE=4_cts
cts-$(1): $$(RESULTS_$(1))/4_cts.odb

$$(STAMPS_$(1))/route.sig: $$(RESULTS_$(1))/4_cts.odb FORCE
	$$(call sign,$$(RESULTS_$(1))/4_cts.odb $$(RESULTS_$(1))/4_cts.sdc $$(ROUTE_CONFIG_$(1)))
$$(RESULTS_$(1))/5_route.odb: $$(STAMPS_$(1))/route.sig
	$$(ORFS_$(1)) do-route
	$$(DEF_$(1)) STAGE=5_route
route-$(1): $$(RESULTS_$(1))/5_route.odb

# the last repair on the routed layout in place of metal fill, then the final database, DEF, netlist and SPEF,
# and the GDS merged from the DEF and the cells' and macros' GDS
$$(STAMPS_$(1))/finish.sig: $$(RESULTS_$(1))/5_route.odb FORCE
	$$(call sign,$$(RESULTS_$(1))/5_route.odb $$(RESULTS_$(1))/5_route.sdc $$(FINISH_CONFIG_$(1)))
$$(RESULTS_$(1))/6_final.odb: $$(STAMPS_$(1))/finish.sig
	$$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_1_eco
	$$(ORFS_$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report
finish-$(1): $$(RESULTS_$(1))/6_final.odb

# timing of the finished level in each mode at each corner, a session each
.PHONY: final-report-$(1)
final-report: final-report-$(1)
final-report-$(1): $$(RESULTS_$(1))/6_final.odb
	for mode in func shift; do for corner in slow fast; do \
	  $$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_final_$$$${mode}_$$$${corner} \
	    REPORT_MODE=$$$$mode CORNERS=$$$$corner $(SIGNOFF_CELLS) > /dev/null || exit 1; done; done
	@grep -h "^final:" $$(WORK_$(1))/logs/6_final_*_*.log

$$(RESULTS_$(1))/6_final.gds: $$(RESULTS_$(1))/6_final.odb
	$$(ORFS_$(1)) do-gds
gds-$(1): $$(RESULTS_$(1))/6_final.gds

# pictures of the placed and the routed level
picture-$(1): runs/$(1)_placed.png
runs/$(1)_placed.png: $$(RESULTS_$(1))/3_place.odb
	PICTURE_DEF=$$(RESULTS_$(1))/3_place.def PICTURE_FILE=$$(WORK_$(1))/reports/placed.png \
	  PICTURE_LEFS="$(LEFS) $$(PICTURE_LEFS_$(1))" PICTURE_WIDTH=$$(or $$(PICTURE_WIDTH_$(1)),600) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/save_picture.tcl > $$(WORK_$(1))/logs/picture.log 2>&1
	$(CONVERT) $$(WORK_$(1))/reports/placed.png $(PICTURE_CONVERT) PNG8:$$@
routed-picture-$(1): runs/$(1)_routed.png
runs/$(1)_routed.png: $$(RESULTS_$(1))/6_final.odb
	PICTURE_DEF=$$(RESULTS_$(1))/6_final.def PICTURE_FILE=$$(WORK_$(1))/reports/routed.png \
	  PICTURE_LEFS="$(LEFS) $$(PICTURE_LEFS_$(1))" PICTURE_WIDTH=$$(or $$(PICTURE_WIDTH_$(1)),600) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/save_picture.tcl > $$(WORK_$(1))/logs/routed_picture.log 2>&1
	$(CONVERT) $$(WORK_$(1))/reports/routed.png $(PICTURE_CONVERT) PNG8:$$@
endef

# the pictures in 64 colours, without the date chunks and the time chunk that the converter would write, so that the
# same layout gives the same file byte for byte, and a release run on the layouts that they show leaves runs/ unchanged
PICTURE_CONVERT = -colors 64 -define png:exclude-chunks=date,time

# settings and scripts of the later stages, which sign only those stages
CTS_CONFIG = $(CURDIR)/flow/cts.mk $(addprefix $(CURDIR)/flow/scripts/,clock_prepare.tcl clock_finish.tcl clock_tools.tcl \
  clock_partitions.tcl fanout_tree.tcl)
ROUTE_CONFIG = $(CURDIR)/flow/route.mk $(addprefix $(CURDIR)/flow/scripts/,route_prepare.tcl route_gate.tcl)
FINISH_CONFIG = $(CURDIR)/flow/finish.mk $(addprefix $(CURDIR)/flow/scripts/,eco.tcl corner_spef.tcl)

# the top reads the partition's hand-off views, written from the routed partition
VIEWS = $(FLOW_BUILD)/pimc_branch/views
VIEWS_FOR_pimc = $(VIEWS)/pimc_branch.lef $(VIEWS)/pimc_branch_slow.lib $(VIEWS)/pimc_branch_typ.lib \
  $(VIEWS)/pimc_branch_fast.lib $(VIEWS)/pimc_branch.gds
PICTURE_LEFS_pimc = $(VIEWS)/pimc_branch.lef
# the cross is narrow, so the top's picture is drawn wider for its cells to show
PICTURE_WIDTH_pimc = 1200

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# one corner a session, from constraints without the driving cell, which would count into every arc
$(FLOW_BUILD)/pimc_branch/stamps/views.sig: $(FLOW_BUILD)/pimc_branch/results/6_final.gds FORCE
	$(call sign,$(addprefix $(FLOW_BUILD)/pimc_branch/results/,6_final.odb 6_final.gds 6_final.spef) flow/scripts/write_views.tcl \
	  flow/scripts/corner_spef.tcl)
$(VIEWS_FOR_pimc) &: $(FLOW_BUILD)/pimc_branch/stamps/views.sig
	grep -v set_driving_cell $(RESULTS_pimc_branch)/6_final.sdc > $(RESULTS_pimc_branch)/6_final.views.sdc
	$(ORFS_pimc_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEWS_DIR=$(VIEWS) \
	  $(SIGNOFF_CELLS)
	$(ORFS_pimc_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typ CORNERS=typ VIEWS_DIR=$(VIEWS) \
	  $(SIGNOFF_CELLS)
	$(ORFS_pimc_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEWS_DIR=$(VIEWS) \
	  $(SIGNOFF_CELLS)
	cp $(RESULTS_pimc_branch)/6_final.v $(VIEWS)/pimc_branch.v
	cp $(RESULTS_pimc_branch)/6_final.spef $(VIEWS)/pimc_branch.spef
	cp $(RESULTS_pimc_branch)/6_final.gds $(VIEWS)/pimc_branch.gds
include flow/eco.mk
include flow/views.mk

# floorplan and scan targets on the placed levels, and once on a layout that breaks them
# FLOORPLAN_STAGE = 6_final judges the finished layouts, whose utilization counts the trees and repairs too
CHECK = $(PYTHON) flow/checks/check_floorplan.py $(addprefix --lef ,$(LEFS))
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_FINISHED = $(if $(filter 6_final,$(FLOORPLAN_STAGE)),--finished)
check-floorplan: $(foreach level,$(LEVELS),$(RESULTS_$(level))/$(FLOORPLAN_STAGE).odb)
	$(CHECK) --level pimc_branch --outline $(OUTLINE_DIR)/outline.json --config flow/pimc_branch/config.mk \
	  --def $(RESULTS_pimc_branch)/$(FLOORPLAN_STAGE).def --sdc $(RESULTS_pimc_branch)/$(FLOORPLAN_STAGE).sdc --netlist $(NETLIST_pimc_branch) \
	  $(FLOORPLAN_FINISHED)
	$(CHECK) --lef $(VIEWS)/pimc_branch.lef --level pimc --outline $(OUTLINE_DIR)/outline.json --config flow/pimc/config.mk \
	  --def $(RESULTS_pimc)/$(FLOORPLAN_STAGE).def --sdc $(RESULTS_pimc)/$(FLOORPLAN_STAGE).sdc --netlist $(NETLIST_pimc) \
	  $(FLOORPLAN_FINISHED)
	$(PYTHON) flow/floorplan/power_sources.py --def $(RESULTS_pimc)/$(FLOORPLAN_STAGE).def --toml signoff/pimc.toml --check

# the top's IR-drop feed points in its sign-off configuration, from the straps of its grid
.PHONY: power-sources
power-sources: $(RESULTS_pimc)/2_floorplan.odb
	$(PYTHON) flow/floorplan/power_sources.py --def $(RESULTS_pimc)/2_floorplan.def --toml signoff/pimc.toml

# the stage check on the partition's database before its macros, rows and grid: legality, macros and supplies must fail
.PHONY: check-stage-bad
check-stage-bad: $(RESULTS_pimc_branch)/3_place.odb
	$(ORFS_pimc_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_stage.tcl RUN_LOG_NAME_STEM=check_bad CHECK_STAGE=2_1_floorplan > /dev/null
	@status=0; $(PYTHON) flow/checks/check_stage.py --level pimc_branch --stage place --pending /dev/null \
	  --log $(WORK_pimc_branch)/logs/check_bad.log > $(WORK_pimc_branch)/logs/check_bad.txt || status=$$?; \
	  cat $(WORK_pimc_branch)/logs/check_bad.txt; test $$status -eq 1 && for item in placement macros supply_VDD supply_VSS supply_pins; do \
	  grep -q "^FAIL pimc_branch.place.$$item " $(WORK_pimc_branch)/logs/check_bad.txt || exit 1; done

# the routed check on the finished partition with wires taken off, router markers and unmeetable clocks
.PHONY: check-route-bad
check-route-bad: $(RESULTS_pimc_branch)/6_final.odb
	$(ORFS_pimc_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_stage.tcl RUN_LOG_NAME_STEM=check_route_bad CHECK_STAGE=6_final \
	  CHECK_EDIT=$(CURDIR)/tests/cases/route_bad/edit.tcl CHECK_MARKERS=$(CURDIR)/tests/cases/route_bad/markers.rpt > /dev/null
	@status=0; $(PYTHON) flow/checks/check_stage.py --level pimc_branch --stage route --pending /dev/null \
	  --log $(WORK_pimc_branch)/logs/check_route_bad.log > $(WORK_pimc_branch)/logs/check_route_bad.txt || status=$$?; \
	  cat $(WORK_pimc_branch)/logs/check_route_bad.txt; test $$status -eq 1 && for item in setup hold route_drc unrouted; do \
	  grep -q "^FAIL pimc_branch.route.$$item " $(WORK_pimc_branch)/logs/check_route_bad.txt || exit 1; done

# passes only when the check runs and finds the faults (exit 1), not when it cannot run (exit 2); the top as floorplanned,
# judged as if finished, must fail its utilization band, the top's layout with one scan input moved to the south
# edge must fail on that pin alone, and feed points off the straps must fail
PIN_SOUTH = $(FLOW_BUILD)/pimc/check_bad/pin_south.def
check-floorplan-bad: $(RESULTS_pimc)/$(FLOORPLAN_STAGE).odb
	@status=0; $(CHECK) --level pimc_branch --outline tests/cases/floorplan_bad/outline.json \
	  --config tests/cases/floorplan_bad/config.mk --def tests/cases/floorplan_bad/pimc_branch.def \
	  --sdc tests/cases/floorplan_bad/pimc_branch.sdc || status=$$?; \
	  test $$status -eq 1
	@mkdir -p $(dir $(PIN_SOUTH))
	@status=0; $(CHECK) --lef $(VIEWS)/pimc_branch.lef --level pimc --outline $(OUTLINE_DIR)/outline.json --config flow/pimc/config.mk \
	  --def $(RESULTS_pimc)/2_floorplan.def --finished > $(dir $(PIN_SOUTH))/placed_as_finished.txt || status=$$?; \
	  cat $(dir $(PIN_SOUTH))/placed_as_finished.txt; test $$status -eq 1 && \
	  grep -q '^FAIL utilization: finished cells fill' $(dir $(PIN_SOUTH))/placed_as_finished.txt
	@mkdir -p $(dir $(PIN_SOUTH))
	$(PYTHON) tests/cases/pin_south/move_pin.py --pin 'scan_in[16]' --edge south \
	  $(RESULTS_pimc)/$(FLOORPLAN_STAGE).def $(PIN_SOUTH)
	@status=0; $(CHECK) --lef $(VIEWS)/pimc_branch.lef --level pimc --outline $(OUTLINE_DIR)/outline.json --config flow/pimc/config.mk \
	  --def $(PIN_SOUTH) > $(PIN_SOUTH).txt || status=$$?; cat $(PIN_SOUTH).txt; test $$status -eq 1 && \
	  test "$$(grep -c '^FAIL' $(PIN_SOUTH).txt)" -eq 1 && grep -q '^FAIL pin sides: 1 pins off the north edge, such as scan_in\[16\]' $(PIN_SOUTH).txt
	@sed 's/\["TopMetal2", 1.0, /["TopMetal2", 2.0, /' signoff/pimc.toml > $(dir $(PIN_SOUTH))/feed_off.toml
	@status=0; $(PYTHON) flow/floorplan/power_sources.py --def $(RESULTS_pimc)/$(FLOORPLAN_STAGE).def \
	  --toml $(dir $(PIN_SOUTH))/feed_off.toml --check || status=$$?; test $$status -eq 1

# every level from the committed files to GDS and its hand-off views, the project's own checks of the finished
# layouts, and the sign-off command's release run on each level, the partition first; outside CI. The stage
# variables go in the environment, since variables on make's command line sign every stage anew. Release 1.3's
# levels and their checks come first. With TOP_LAYOUT = eco (the default) the ECO stage on the top follows, with
# its own checks and the top's hand-off views written from its layout, and the release runs take the ECO's
# configurations in place of release 1.3's; TOP_LAYOUT=release signs off release 1.3 alone. The target fails when
# a check or either verdict fails.
SIGNOFF ?= signoff
SIGNOFF_ARGS ?= --release
SIGNOFF_CONFIGS_release = pimc_branch pimc
SIGNOFF_CONFIGS_eco = pimc_branch_eco pimc_eco
.PHONY: signoff
signoff:
	$(MAKE) TOP_LAYOUT=release synth gds views pictures final-report
	FLOW_LAST_STAGE=6_final FLOORPLAN_STAGE=6_final $(MAKE) TOP_LAYOUT=release check-routes check-floorplan scan-shift \
	  check-hierarchy netlists equiv equiv-release latency check-views
ifeq ($(TOP_LAYOUT),eco)
	$(MAKE) TOP_LAYOUT=eco eco eco-gds eco-report eco-checks views
	FLOW_LAST_STAGE=6_final $(MAKE) TOP_LAYOUT=eco check-views liberty-compare branch-clocks branch-clocks-netlists \
	  reset-random
else
	FLOW_LAST_STAGE=6_final $(MAKE) TOP_LAYOUT=release liberty-compare branch-clocks branch-clocks-netlists \
	  branch-clocks-layout reset-random
endif
	status=0; for config in $(SIGNOFF_CONFIGS_$(TOP_LAYOUT)); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$config || status=1; done; \
	  exit $$status

# netlists of the last stage, the hierarchy checks and the equivalence with the RTL
include scripts/checks.mk
include scripts/liberty_compare.mk
include tools/equiv.mk
include tools/sim.mk
include tools/activity.mk
include tests/reset_x/reset_x.mk
include tests/scan_shift/scan_shift.mk
include tests/latency/latency.mk
include tests/branch_clocks/branch_clocks.mk
include tests/reset_random/reset_random.mk

# integration notes: clock insertion at every corner, the kit's density check and the tables of the finished top,
# written into doc/; run with FLOW_LAST_STAGE=6_final in the environment, after make scan-shift
INTEGRATION_OUT = $(BUILD)/integration
DENSITY_RUN = $(INTEGRATION_OUT)/density
DENSITY_LOG = $(DENSITY_RUN)/6_final_pimc_density.log

# the density check takes about 20 minutes, so it is repeated only when the top's GDS changes
$(INTEGRATION_OUT)/density.sig: FORCE
	$(call sign,$(RESULTS_pimc)/6_final.gds)

# the check exits 1 while any layer lies under its minimum, which it does without fill, so its figures are judged
# instead
$(DENSITY_LOG): $(INTEGRATION_OUT)/density.sig
	rm -rf $(DENSITY_RUN) && mkdir -p $(DENSITY_RUN)
	$(PYTHON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(RESULTS_pimc)/6_final.gds --topcell=pimc \
	  --density_only --density_thr=$(CHECK_THREADS) --run_dir=$(DENSITY_RUN) > $(INTEGRATION_OUT)/density.log 2>&1 || true
	grep -q "Density %" $@

.PHONY: integration-tables
integration-tables: netlists $(DENSITY_LOG)
	@for corner in slow typ fast; do \
	  $(call flat_run,integration_clocks,integration_clocks_$${corner},$(CLOCK_ENV) CLOCK_TABLE=$(HIERARCHY_OUT)/integration_clocks_$${corner}.csv,func,$${corner}); \
	  test $$status -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/integration_tables.py --def $(RESULTS_pimc)/6_final.def \
	  --clocks $(foreach corner,slow typ fast,$(HIERARCHY_OUT)/integration_clocks_$(corner).csv) \
	  --scan-log $(SCAN_SHIFT_OUT)/pimc/simulation.log \
	  --top-config flow/pimc/config.mk --partition-config flow/pimc_branch/config.mk \
	  --density-log $(DENSITY_LOG) --density-report $(DENSITY_RUN)/6_final_pimc_density.lyrdb --out doc

FORCE:
