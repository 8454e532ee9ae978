# release 1.1: a logic ECO on the routed database of release 1.0
# the 1.0 sources stay as they are, the patches below are applied to a copy, and every ECO step writes into
# ECO_BUILD and only reads the 1.0 database in BUILD
ECO_BUILD ?= build/rodeo_ktls_eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES ?= $(wildcard eco/bench.patch eco/rtl.patch)

.PHONY: eco-sources eco-bench

# patched copy of the sources, with design.json, so that the copy's own bench script runs in it
eco-sources:
	@rm -rf $(ECO_SOURCES).partial
	@mkdir -p $(ECO_SOURCES).partial/tests
	@cp -r rtl tb sim design.json $(ECO_SOURCES).partial/
	@cp -r tests/cases $(ECO_SOURCES).partial/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES).partial < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SOURCES)
	@mv $(ECO_SOURCES).partial $(ECO_SOURCES)
	@echo "eco-sources: $(ECO_SOURCES) with $(or $(ECO_PATCHES),no patch)"

# the top-level bench on the patched sources, outside sign-off
eco-bench: eco-sources
	bash $(ECO_SOURCES)/tb/run_bench.sh
