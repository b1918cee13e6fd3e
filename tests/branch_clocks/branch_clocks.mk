# the testbench's runs with the branch clock checks; SIMULATOR comes from the tool include
BRANCH_CLOCKS_OUT ?= $(CURDIR)/build/branch_clocks
BRANCH_CLOCKS_JOBS ?= 4

.PHONY: branch-clocks
branch-clocks:
	$(PYTHON) tests/branch_clocks/run_branch_clocks.py --out $(BRANCH_CLOCKS_OUT)/rtl --jobs $(BRANCH_CLOCKS_JOBS)

