# the testbench's runs with the branch clock checks; SIMULATOR comes from the tool include
BRANCH_CLOCKS_OUT ?= $(CURDIR)/build/branch_clocks
BRANCH_CLOCKS_JOBS ?= 4

.PHONY: branch-clocks branch-clocks-netlists
branch-clocks:
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --out $(BRANCH_CLOCKS_OUT)/rtl --jobs $(BRANCH_CLOCKS_JOBS)

branch-clocks-netlists: $(SYNTH_BUILD)/pimc/synth.v $(SYNTH_BUILD)/pimc_branch/synth.v
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --out $(BRANCH_CLOCKS_OUT)/pimc --netlist pimc --synth $(SYNTH_BUILD) \
	  --jobs $(BRANCH_CLOCKS_JOBS)
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --out $(BRANCH_CLOCKS_OUT)/pimc_branch --netlist pimc_branch \
	  --synth $(SYNTH_BUILD) --jobs $(BRANCH_CLOCKS_JOBS)
