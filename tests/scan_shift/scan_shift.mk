# scan shift simulation of both levels on the netlists of their final layouts; SIMULATOR comes from the tool include
SCAN_SHIFT_OUT ?= $(CURDIR)/build/scan_shift

.PHONY: scan-shift scan-shift-bad
scan-shift: finish
	$(PYTHON) tests/scan_shift/run_scan.py --level pimc_branch --out $(SCAN_SHIFT_OUT)
	$(PYTHON) tests/scan_shift/run_scan.py --level pimc --out $(SCAN_SHIFT_OUT)

# the check must fail when a partition takes its reset from a soft-reset flop
scan-shift-bad: finish
	! $(PYTHON) tests/scan_shift/run_scan.py --level pimc --out $(SCAN_SHIFT_OUT)/bad --edit tests/cases/scan_bad/r6_reset.tcl
