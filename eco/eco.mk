ECO_BUILD = $(BUILD)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# patched copy of the RTL
# The patches go to a copy, so that rtl/ still builds release 1.3.
ECO_RTL = $(ECO_BUILD)/rtl
ECO_RTL_STAMP = $(ECO_BUILD)/rtl.stamp
$(ECO_RTL_STAMP): $(ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv))
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do \
	  patch --directory=$(ECO_BUILD) --strip=1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP)

# folders of the ECO stage on the top's layout (flow/eco.mk)
ECO_WORK = $(ECO_BUILD)/flow/pimc
ECO_RESULTS = $(ECO_WORK)/results

# the top's finished layout that the views and the own checks of the finished levels read: the ECO's, or
# release 1.3's with TOP_LAYOUT=release
TOP_LAYOUT ?= eco
ifeq ($(filter eco release,$(TOP_LAYOUT)),)
$(error TOP_LAYOUT is eco or release, not $(TOP_LAYOUT))
endif
FINAL_WORK_pimc_branch = $(WORK_pimc_branch)
FINAL_ORFS_pimc_branch = $(ORFS_pimc_branch)
ifeq ($(TOP_LAYOUT),eco)
FINAL_WORK_pimc = $(ECO_WORK)
FINAL_ORFS_pimc = $(ORFS_ECO)
else
FINAL_WORK_pimc = $(WORK_pimc)
FINAL_ORFS_pimc = $(ORFS_pimc)
endif
FINAL_RESULTS_pimc_branch = $(FINAL_WORK_pimc_branch)/results

# the design that the testbench's own runs simulate: the patched RTL, or release 1.3's with TOP_LAYOUT=release
# The testbench's second soft reset request in the restart fails on release 1.3's RTL, which the ECO mends.
ifeq ($(TOP_LAYOUT),eco)
BENCH_DESIGN = designs/pimc_eco.json
BENCH_NEEDS = $(ECO_RTL_STAMP)
else
BENCH_DESIGN = design.json
BENCH_NEEDS =
endif
FINAL_RESULTS_pimc = $(FINAL_WORK_pimc)/results
