# the testbench's runs with the branch clock checks; SIMULATOR comes from the tool include
BRANCH_CLOCKS_OUT ?= $(CURDIR)/build/branch_clocks
BRANCH_CLOCKS_JOBS ?= 4

.PHONY: branch-clocks
branch-clocks:
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --out $(BRANCH_CLOCKS_OUT)/rtl --jobs $(BRANCH_CLOCKS_JOBS)

# the same runs with the synthesized netlists: both levels, then each level alone beside the other's RTL
BRANCH_CLOCKS_SYNTH ?= $(CURDIR)/build/synth

.PHONY: branch-clocks-netlists
branch-clocks-netlists:
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --netlist pimc pimc_branch --synth $(BRANCH_CLOCKS_SYNTH) \
	  --out $(BRANCH_CLOCKS_OUT)/netlists --jobs $(BRANCH_CLOCKS_JOBS)
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --netlist pimc_branch --synth $(BRANCH_CLOCKS_SYNTH) \
	  --out $(BRANCH_CLOCKS_OUT)/pimc_branch_netlist --jobs $(BRANCH_CLOCKS_JOBS)
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --netlist pimc --synth $(BRANCH_CLOCKS_SYNTH) \
	  --out $(BRANCH_CLOCKS_OUT)/pimc_netlist --jobs $(BRANCH_CLOCKS_JOBS)
