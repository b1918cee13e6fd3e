# the ECO stage on the top's finished layout of release 1.3, in a folder of its own
# The top's DEF and the partition's netlist are kept as the starts of the sign-off's frozen comparisons. The
# chains and the partition are those of release 1.3, so the folder takes the stitching report and links the
# partition's flow folder for the scan shift.
ECO_START = $(ECO_BUILD)/start
ECO_CORES ?= 3
ORFS_ECO = $(ORFS_pimc) WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs \
  REPORTS_DIR=$(ECO_WORK)/reports OBJECTS_DIR=$(ECO_WORK)/objects NUM_CORES=$(ECO_CORES)

$(ECO_RESULTS)/6_final.odb: $(RESULTS_pimc)/6_final.odb $(RESULTS_pimc)/6_final.def $(RESULTS_pimc_branch)/6_final.odb \
  $(ECO_SYNTH)/pimc/synth.v \
  flow/scripts/functional_eco.tcl flow/scripts/corner_spef.tcl
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_START)
	cp $(RESULTS_pimc)/6_final.def $(ECO_START)/pimc.def
	cp $(RESULTS_pimc_branch)/6_final.v $(ECO_START)/pimc_branch.v
	cp $(RESULTS_pimc)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS_pimc)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(RESULTS_pimc)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mkdir -p $(ECO_WORK)/reports && cp $(WORK_pimc)/reports/scan_chains.rpt $(ECO_WORK)/reports/
	ln -sfn $(WORK_pimc_branch) $(ECO_BUILD)/flow/pimc_branch
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=6_1_functional_eco
	$(ORFS_ECO) do-6_final.sdc do-6_report
	@grep -h "^eco:" $(ECO_WORK)/logs/6_1_functional_eco.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

.PHONY: eco eco-gds
eco: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# timing of the ECO'd top and of its start in each mode at each corner, a session each, as the finished levels are
# reported; the sessions also write each corner's SPEF
define eco_report
for mode in func shift; do for corner in slow fast; do \
  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=$(1)_$${mode}_$${corner} \
    REPORT_MODE=$$mode CORNERS=$$corner $(SIGNOFF_CELLS) $(2) > /dev/null || exit 1; done; done
endef
.PHONY: eco-report
eco-report: $(ECO_RESULTS)/6_final.odb
	$(call eco_report,6_start,RESULTS_DIR=$(RESULTS_pimc) OBJECTS_DIR=$(ECO_WORK)/start_objects)
	$(call eco_report,6_final)
	@grep -h "^final:.*\(setup\|hold\)" $(ECO_WORK)/logs/6_start_*_*.log | sed 's/^final:/start:/'
	@grep -h "^final:" $(ECO_WORK)/logs/6_final_*_*.log

# the own checks of the ECO'd top: its routed layout, flat timing, clocks and resets across the hierarchy, scan
# shift through every chain, the proof against the patched RTL and the branch clock checks on its netlist
ECO_CHECKS = check-route-pimc check-hierarchy netlists equiv-pimc branch-clocks-layout
.PHONY: eco-checks eco-scan-shift
eco-checks: $(ECO_RESULTS)/6_final.odb
	FLOW_LAST_STAGE=6_final $(MAKE) --no-print-directory TOP_LAYOUT=eco $(ECO_CHECKS) eco-scan-shift
eco-scan-shift: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) tests/scan_shift/run_scan.py --level pimc --flow $(ECO_BUILD)/flow --out $(SCAN_SHIFT_OUT)/eco

# picture of the ECO's top, as the levels' pictures are drawn
.PHONY: eco-picture
eco-picture: runs/pimc_eco_routed.png
runs/pimc_eco_routed.png: $(ECO_RESULTS)/6_final.odb
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_FILE=$(ECO_WORK)/reports/routed.png \
	  PICTURE_LEFS="$(LEFS) $(PICTURE_LEFS_pimc)" PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/save_picture.tcl > $(ECO_WORK)/logs/routed_picture.log 2>&1
	$(CONVERT) $(ECO_WORK)/reports/routed.png $(PICTURE_CONVERT) PNG8:$@
