# register banks and clock gates of both levels, with their activity on the bench's workload run
# The RTL is simulated with SIMULATOR (tools/sim.mk): poppy dumps unpacked arrays into the VCD (+vcd_arrays), which
# the register record names bit by bit, and its build stays within four threads. The tables go to doc/, the
# figures (banks.tsv, gates.tsv) and the dump to ACTIVITY_OUT.
ACTIVITY_OUT ?= $(BUILD)/activity
ACTIVITY_DOC ?= $(CURDIR)/doc
ACTIVITY_DUMP ?= --build-threads 4 +vcd_arrays -vcd {vcd}
ACTIVITY_ARGS ?=

.PHONY: bank-activity
bank-activity: $(SYNTH_BUILD)/pimc_branch/synth.v $(SYNTH_BUILD)/pimc/synth.v
	$(PYTHON) scripts/bank_activity.py --simulator "$(SIMULATOR)" --dump "$(ACTIVITY_DUMP)" --synth $(SYNTH_BUILD) \
	  --out $(ACTIVITY_OUT) --doc $(ACTIVITY_DOC) --pdk-root $(PDK_ROOT) $(ACTIVITY_ARGS)
