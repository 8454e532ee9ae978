SIGNOFF_CONFIG ?= signoff/rodeo_ktls.toml
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run

# the whole run from a clean checkout
# every step runs even when an earlier one fails, so that one run lists every miss
# the views and release files come first, because sign-off compares the release files with the committed views
# and its faults run the checks of the views
signoff: gds power-sources
	@status=0; \
	$(MAKE) --no-print-directory release-files $(COMMITTED_RELEASE) || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts model-match check-pin-order signoff-scripts-fail views-check-fails \
	  check-pin-order-fails || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some step failed, see above"; fi; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
