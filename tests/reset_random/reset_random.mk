# the resets from random states; SIMULATOR and RANDOM_START come from the tool include
RESET_RANDOM_OUT ?= $(CURDIR)/build/reset_random
RESET_RANDOM_JOBS ?= 3
RESET_RANDOM_SEEDS ?= $(CURDIR)/tests/cases/reset_random/seeds.txt

.PHONY: reset-random reset-random-netlists reset-random-bad
reset-random: $(BENCH_NEEDS)
	$(PYTHON) tests/reset_random/run_reset_random.py --design $(BENCH_DESIGN) --seeds $(RESET_RANDOM_SEEDS) \
	  --out $(RESET_RANDOM_OUT)/rtl --jobs $(RESET_RANDOM_JOBS)

# the same runs with the synthesized netlists of both levels
reset-random-netlists: $(BENCH_NEEDS) $(BRANCH_CLOCKS_SYNTH_NEEDS)
	$(PYTHON) tests/reset_random/run_reset_random.py --design $(BENCH_DESIGN) --seeds $(RESET_RANDOM_SEEDS) \
	  --netlist pimc pimc_branch \
	  --synth $(BRANCH_CLOCKS_SYNTH) --out $(RESET_RANDOM_OUT)/netlists --jobs $(RESET_RANDOM_JOBS)

# the seed list with a letter O in place of a zero must fail before any run
reset-random-bad:
	@mkdir -p $(RESET_RANDOM_OUT); status=0; $(PYTHON) tests/reset_random/run_reset_random.py \
	  --seeds tests/cases/reset_random_bad/seeds.txt --out $(RESET_RANDOM_OUT)/bad > $(RESET_RANDOM_OUT)/bad.txt 2>&1 || status=$$?; \
	  cat $(RESET_RANDOM_OUT)/bad.txt; test $$status -eq 1 && grep -q "seeds.txt line 3 holds no seed: '1O1'" $(RESET_RANDOM_OUT)/bad.txt && \
	  echo "reset-random-bad: the unreadable seed was found"
