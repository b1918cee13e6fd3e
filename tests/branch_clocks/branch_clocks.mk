# the testbench's runs with the branch clock checks; SIMULATOR comes from the tool include
BRANCH_CLOCKS_OUT ?= $(CURDIR)/build/branch_clocks
BRANCH_CLOCKS_JOBS ?= 4

.PHONY: branch-clocks
branch-clocks: $(BENCH_NEEDS)
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --design $(BENCH_DESIGN) --out $(BRANCH_CLOCKS_OUT)/rtl \
	  --jobs $(BRANCH_CLOCKS_JOBS)

# the same runs with the synthesized netlists: both levels, then each level alone beside the other's RTL
# With the ECO the top's netlist is the patched RTL's synthesis, beside the partition's of release 1.3.
ifeq ($(TOP_LAYOUT),eco)
BRANCH_CLOCKS_SYNTH ?= $(ECO_BUILD)/synth_levels
BRANCH_CLOCKS_SYNTH_NEEDS = $(ECO_SYNTH)/pimc/synth.v $(NETLIST_pimc_branch)
else
BRANCH_CLOCKS_SYNTH ?= $(CURDIR)/build/synth
BRANCH_CLOCKS_SYNTH_NEEDS =
endif

.PHONY: branch-clocks-netlists
branch-clocks-netlists: $(BENCH_NEEDS) $(BRANCH_CLOCKS_SYNTH_NEEDS)
ifeq ($(TOP_LAYOUT),eco)
	mkdir -p $(BRANCH_CLOCKS_SYNTH)/pimc $(BRANCH_CLOCKS_SYNTH)/pimc_branch
	cp $(ECO_SYNTH)/pimc/synth.v $(BRANCH_CLOCKS_SYNTH)/pimc/synth.v
	cp $(NETLIST_pimc_branch) $(BRANCH_CLOCKS_SYNTH)/pimc_branch/synth.v
endif
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --design $(BENCH_DESIGN) --netlist pimc pimc_branch \
	  --synth $(BRANCH_CLOCKS_SYNTH) --out $(BRANCH_CLOCKS_OUT)/netlists --jobs $(BRANCH_CLOCKS_JOBS)
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --design $(BENCH_DESIGN) --netlist pimc_branch \
	  --synth $(BRANCH_CLOCKS_SYNTH) --out $(BRANCH_CLOCKS_OUT)/pimc_branch_netlist --jobs $(BRANCH_CLOCKS_JOBS)
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --design $(BENCH_DESIGN) --netlist pimc \
	  --synth $(BRANCH_CLOCKS_SYNTH) --out $(BRANCH_CLOCKS_OUT)/pimc_netlist --jobs $(BRANCH_CLOCKS_JOBS)

# the check must fail when branch 2's stop gate never closes: no closing where the script's stops give one
BRANCH_CLOCKS_BAD = $(BRANCH_CLOCKS_OUT)/bad
.PHONY: branch-clocks-bad
branch-clocks-bad:
	@rm -rf $(BRANCH_CLOCKS_BAD) && mkdir -p $(BRANCH_CLOCKS_BAD)
	$(PYTHON) tests/cases/branch_clocks_bad/stuck_gate.py --synth $(BRANCH_CLOCKS_SYNTH) --output $(BRANCH_CLOCKS_BAD)/synth
	@status=0; $(PYTHON) tests/branch_clocks/run_branch_clocks.py --netlist pimc --synth $(BRANCH_CLOCKS_BAD)/synth \
	  --out $(BRANCH_CLOCKS_BAD)/run --jobs 1 --only stop_pin > $(BRANCH_CLOCKS_BAD)/run.txt 2>&1 || status=$$?; \
	  cat $(BRANCH_CLOCKS_BAD)/run.txt; test $$status -ne 0 && \
	  grep -q "branch 2 clock closed 0 times where the script's stops close it 1 times" $(BRANCH_CLOCKS_BAD)/run.txt && \
	  echo "branch-clocks-bad: the stop gate held open was found"

# the same runs with both levels' netlists of the stage that the own checks read, as make netlists wrote them
BRANCH_CLOCKS_LAYOUT = $(BRANCH_CLOCKS_OUT)/layout_netlists
.PHONY: branch-clocks-layout
branch-clocks-layout:
	@for level in pimc pimc_branch; do mkdir -p $(BRANCH_CLOCKS_LAYOUT)/$$level; done
	cp $(NETLIST_LAST_pimc) $(BRANCH_CLOCKS_LAYOUT)/pimc/synth.v
	cp $(NETLIST_LAST_pimc_branch) $(BRANCH_CLOCKS_LAYOUT)/pimc_branch/synth.v
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --netlist pimc pimc_branch --synth $(BRANCH_CLOCKS_LAYOUT) \
	  --out $(BRANCH_CLOCKS_OUT)/layout --jobs $(BRANCH_CLOCKS_JOBS)
