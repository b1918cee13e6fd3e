# both levels' finished layouts timed with the cells' Liberty that the flow and sign-off read (the platform's copy)
# and with the PDK's own copy, which is a later revision: final netlists with the flow's SPEF scaled by corner, the
# project's constraints, setup at slow and hold at fast in each mode, one OpenSTA session each. The table goes
# into doc/ for the integration notes; it is information for the chip team and judges no limit. Run it on finished
# layouts; it builds none.
LIBERTY_OUT = $(BUILD)/liberty
LIBERTY_CELLS_REFERENCE = $(PLATFORM_DIR)/lib
LIBERTY_CELLS_OTHER = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: liberty-compare
liberty-compare:
	$(PYTHON) scripts/liberty_compare.py --cells $(LIBERTY_CELLS_REFERENCE) $(LIBERTY_CELLS_OTHER) \
	  --memories $(MEMORIES_ALL) --sram-lib $(SRAM_DIR)/lib --results $(RESULTS_pimc_branch) $(RESULTS_pimc) \
	  --partition-views $(VIEWS) --constraints $(CURDIR)/constraints --corner-spef $(CURDIR)/flow/scripts/corner_spef.tcl \
	  --jobs $(CHECK_THREADS) --sta $(STA) --out $(LIBERTY_OUT) --include doc/integration_liberty.inc
