# both levels' finished layouts timed with the cells' Liberty that sign-off and the views read (the platform's copy,
# revision 0.1.3) and with the PDK's own copy (revision 0.1.4), which the flow repairs against: final netlists with
# the flow's SPEF scaled by corner, the project's constraints, one OpenSTA session each. It fails on negative setup
# slack at slow or negative hold slack at fast, in either mode and with either revision, for the partition, the top
# read with the partitions' views and the top read flat, and on any session that gives no figure. The table with its
# verdict goes into doc/ for the integration notes. Run it on finished layouts; it builds none.
LIBERTY_OUT = $(BUILD)/liberty
LIBERTY_CELLS_REFERENCE = $(PLATFORM_DIR)/lib
LIBERTY_CELLS_OTHER = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LIBERTY_REVISIONS = 0.1.3 0.1.4
# sessions side by side; a flat top holds about 3 GB
LIBERTY_JOBS ?= 6

.PHONY: liberty-compare liberty-compare-bad
liberty-compare:
	$(PYTHON) scripts/liberty_compare.py --revisions $(LIBERTY_REVISIONS) \
	  --cells $(LIBERTY_CELLS_REFERENCE) $(LIBERTY_CELLS_OTHER) \
	  --memories $(MEMORIES_ALL) --sram-lib $(SRAM_DIR)/lib --results $(FINAL_RESULTS_pimc_branch) $(FINAL_RESULTS_pimc) \
	  --partition-views $(VIEWS) --constraints $(CURDIR)/constraints --corner-spef $(CURDIR)/flow/scripts/corner_spef.tcl \
	  --jobs $(LIBERTY_JOBS) --sta $(STA) --out $(LIBERTY_OUT) --include doc/integration_liberty.inc

# the judge on written logs: it must fail on the right rows, not merely fail to run
LIBERTY_BAD = tests/cases/liberty_compare_bad
LIBERTY_JUDGE = $(PYTHON) scripts/liberty_compare.py --revisions $(LIBERTY_REVISIONS) --judge-only
liberty-compare-bad:
	@status=0; output=$$($(LIBERTY_JUDGE) $(LIBERTY_BAD)/negative_setup 2>&1) || status=$$?; echo "$$output"; \
	  test $$status -eq 1 && \
	  echo "$$output" | grep -q "^FAIL pimc_flat  *func  *setup slow .*: negative setup slack -0.0930 with revision 0.1.4$$" && \
	  test $$(echo "$$output" | grep -c "^PASS ") -eq 11 && \
	  echo "$$output" | grep -qx "liberty compare: FAIL (1 rows)"
	@status=0; output=$$($(LIBERTY_JUDGE) $(LIBERTY_BAD)/broken_sessions 2>&1) || status=$$?; echo "$$output"; \
	  test $$status -eq 1 && \
	  echo "$$output" | grep -q "^FAIL pimc_branch  *func  *hold .*no liberty line in pimc_branch_func_fast_0.1.3.log" && \
	  echo "$$output" | grep -q "^FAIL pimc_branch  *shift  *setup .*no readable log pimc_branch_shift_slow_0.1.3.log" && \
	  echo "$$output" | grep -q "^FAIL pimc_views  *func  *hold .*cannot parse the liberty line of pimc_views_func_fast_0.1.4.log" && \
	  echo "$$output" | grep -q "^FAIL pimc_flat  *func  *setup .*session stopped in pimc_flat_func_slow_0.1.4.log" && \
	  echo "$$output" | grep -q "^FAIL pimc_flat  *shift  *hold .*read cells of revision 0.1.4, not 0.1.3" && \
	  echo "$$output" | grep -qx "liberty compare: FAIL (5 rows)"
	@echo "liberty-compare-bad: the judge failed both cases on the right rows"
