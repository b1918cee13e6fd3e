# transmit pin to subtractor latency on the RTL; SIMULATOR comes from the tool include
LATENCY_OUT ?= $(CURDIR)/build/latency

.PHONY: latency latency-bad
latency:
	$(PYTHON) tests/latency/run_latency.py --out $(LATENCY_OUT)

# the check must run and reject a bound below the measured latency
latency-bad:
	@mkdir -p $(LATENCY_OUT); status=0; $(PYTHON) tests/latency/run_latency.py --out $(LATENCY_OUT)/bad --bound 20 \
	  > $(LATENCY_OUT)/bad.txt 2>&1 || status=$$?; cat $(LATENCY_OUT)/bad.txt; \
	  test $$status -eq 1 && grep -Eq "worst latency [0-9]+ clk_core is above the bound 20" $(LATENCY_OUT)/bad.txt
