# four-state reset simulation of the RTL; SIMULATOR comes from the tool include
RESET_X_OUT ?= $(CURDIR)/build/reset_x

.PHONY: reset-x reset-x-bad
reset-x:
	$(PYTHON) tests/reset_x/run_reset_x.py --out $(RESET_X_OUT)

# the check must run and find unknown outputs when the reset never acts
reset-x-bad:
	@mkdir -p $(RESET_X_OUT); status=0; $(PYTHON) tests/reset_x/run_reset_x.py --out $(RESET_X_OUT)/bad --case tests/cases/reset_x_bad \
	  > $(RESET_X_OUT)/bad.txt 2>&1 || status=$$?; cat $(RESET_X_OUT)/bad.txt; \
	  test $$status -eq 1 && grep -Eq "RESET_X [1-9][0-9]* unknown samples" $(RESET_X_OUT)/bad.txt
