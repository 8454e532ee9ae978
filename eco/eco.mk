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

ECO_STAGE = BUILD=$(ECO_BUILD) $(STAGE)
ECO_START = $(BUILD)/6_final.odb
ECO_PATCH ?= $(ECO_BUILD)/patch.tcl
export ECO_BUILD ECO_START ECO_PATCH

.PHONY: eco-synth eco-cone eco-cone-fails eco-patch

# the patched RTL through the same synthesis script and settings, in the ECO's own folder
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) \
	  VERILOG_FILES="$$(ls $(abspath $(ECO_SOURCES))/rtl/*.sv | sort | tr '\n' ' ')"

# the gates that the patched netlist adds and removes, as commands on the routed database
# the cone must lie in the fetch port and the register block
eco-cone: eco-synth synth
	@$(ECO_STAGE) e0_cone $(ECO_BUILD)/patch.tcl "eco/cone.py $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v" \
	  sh -c 'mkdir -p $(ECO_BUILD)/reports && python3 eco/cone.py $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v \
	    $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/reports/e0_cone.txt $(SLOW_LIB_FILES)'
	eco/cone_scope.sh $(ECO_BUILD)/reports/e0_cone.txt

# a cone that reaches the tracker must fail the scope check
eco-cone-fails:
	$(call expect_failure,eco_cone_outside,eco/cone_scope.sh tests/cases/cone_outside.txt,FAIL cone scope)

# the patch on the routed 1.0 database: new cells in filler sites, and a global route of the changed nets
# a net of the patch longer than this (half perimeter, in um) gets a stronger driver
export ECO_LONG_NET_UM = 40

eco-patch: eco-cone finish
	@SETTINGS="MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENTS FLOW_THREADS ECO_LONG_NET_UM" \
	  $(ECO_STAGE) e1_patch $(ECO_BUILD)/e1_patched.odb "$(LOADER) eco/apply.tcl $(ECO_PATCH) $(ECO_START)" \
	  $(OPENROAD) eco/apply.tcl

.PHONY: eco-route eco-fill eco-extract eco-timing eco-finish eco-gds eco-patch-fails

# the router of the patched nets runs beside other jobs, so it has a thread count of its own
export ECO_ROUTE_THREADS = 4
ECO_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER VIA_IN_PIN_LAYER ECO_ROUTE_THREADS

# detailed route of the nets that lost their wires, in rounds: a round that ends with violations names the held
# nets under them, and the next round routes those again too
eco-route: eco-patch
	@SETTINGS="$(ECO_ROUTE_SETTINGS)" $(ECO_STAGE) e2_route $(ECO_BUILD)/e2_routed.odb \
	  "$(LOADER) eco/route.tcl eco/held_shapes.py eco/def_routes.py eco/splice.tcl $(ECO_BUILD)/e1_patched.odb $(ECO_BUILD)/e1_nets.txt" \
	  sh -c 'rm -f $(ECO_BUILD)/e2_neighbours.txt; \
	    for round in 1 2 3 4; do \
	      $(subst -threads $(FLOW_THREADS),-threads $(ECO_ROUTE_THREADS),$(OPENROAD)) eco/route.tcl; status=$$?; \
	      [ $$status -eq 3 ] || break; \
	    done; \
	    [ $$status -eq 0 ] && $(OPENROAD) eco/splice.tcl'

# the spliced wires against the other nets' wires: the route session saw those only as obstructions, so a
# missed shape can short without a router violation
.PHONY: eco-shorts eco-shorts-fails
eco-shorts: eco-route
	@$(ECO_STAGE) e2_shorts $(ECO_BUILD)/reports/e2_shorts.txt \
	  "$(LOADER) eco/spliced_def.tcl eco/spliced_shorts.py eco/held_shapes.py $(ECO_BUILD)/e2_routed.odb" \
	  sh -c '$(OPENROAD) eco/spliced_def.tcl && \
	    python3 eco/spliced_shorts.py $(ECO_BUILD)/e2_routed.def $(TECH_LEF) $(ECO_BUILD)/e2_routed_nets.txt \
	      $(ECO_BUILD)/e2_guides.txt > $(ECO_BUILD)/reports/e2_shorts.partial; status=$$?; \
	    rm -f $(ECO_BUILD)/e2_routed.def; cat $(ECO_BUILD)/reports/e2_shorts.partial; \
	    [ $$status -eq 0 ] && mv $(ECO_BUILD)/reports/e2_shorts.partial $(ECO_BUILD)/reports/e2_shorts.txt'
	@cat $(ECO_BUILD)/reports/e2_shorts.txt

# two nets on one track must fail the check
eco-shorts-fails:
	$(call expect_failure,eco_spliced_short,python3 eco/spliced_shorts.py tests/cases/spliced_short/short.def $(TECH_LEF) \
	  tests/cases/spliced_short/nets.txt tests/cases/spliced_short/guides.txt,FAIL spliced shorts: 1 shapes)

# fill in the sites that the added cells left free
eco-fill: eco-shorts
	@SETTINGS="FILL_CELLS" $(ECO_STAGE) e3_fill $(ECO_BUILD)/e3_filled.odb "$(LOADER) eco/fill.tcl $(ECO_BUILD)/e2_routed.odb" \
	  $(OPENROAD) eco/fill.tcl

eco-extract: eco-fill
	@SETTINGS="RCX_RULES" ECO_EXTRACT_DB=$(ECO_BUILD)/e3_filled.odb ECO_EXTRACT_SPEF=$(ECO_BUILD)/e3_filled.spef \
	  $(ECO_STAGE) e4_extract $(ECO_BUILD)/e3_filled.spef "$(LOADER) eco/extract.tcl $(ECO_BUILD)/e3_filled.odb" \
	  $(OPENROAD) eco/extract.tcl

# threshold voltage swaps on the paths through the added cells, limited to them and their neighbours
eco-timing: eco-extract
	@SETTINGS="ECO_SETUP_MARGIN ECO_VT_ROUNDS FLOW_THREADS" $(ECO_STAGE) e5_timing $(ECO_BUILD)/e5_timed.odb \
	  "$(LOADER) eco/timing.tcl $(SDC_FILE) $(ECO_BUILD)/e3_filled.odb $(ECO_BUILD)/e3_filled.spef" \
	  $(OPENROAD) eco/timing.tcl

eco-finish: eco-timing
	@SETTINGS="RCX_RULES FLOW_THREADS" $(ECO_STAGE) e6_final $(ECO_BUILD)/6_final.odb \
	  "$(LOADER) eco/final.tcl $(SDC_FILE) $(ECO_BUILD)/e5_timed.odb" \
	  $(OPENROAD) eco/final.tcl

eco-gds: eco-finish
	@SETTINGS="KIT_GDS GDS_ALLOW_EMPTY" BUILD=$(ECO_BUILD) $(STAGE) e7_gds $(ECO_BUILD)/6_final.gds \
	  "$(FLOW_SCRIPTS)/gds.py $(ECO_BUILD)/6_final.def" klayout -zz -r $(FLOW_SCRIPTS)/gds.py

# the drc windows that hold an added cell or a rerouted net, and which sign-off draws (folders of runs with
# --only drc --seed N) checked them; ECO_DRC_DRAWS names the folders
ECO_DRC_DRAWS ?= $(ECO_SIGNOFF_OUT)
PYTHON_EXE ?= python3
.PHONY: eco-drc-windows eco-drc-windows-fails
eco-drc-windows:
	@mkdir -p $(ECO_BUILD)/reports
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) eco/drc_windows.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/reports/e1_patch.txt \
	  $(ECO_DRC_DRAWS) --routed-nets $(ECO_BUILD)/e2_routed_nets.txt > $(ECO_BUILD)/reports/drc_windows.txt; \
	  status=$$?; cat $(ECO_BUILD)/reports/drc_windows.txt; exit $$status

# sign-off's draws seldom reach the windows over the SRAM macros, so the flow's DRC deck runs on each window that no
# draw checked, cut from the ECO's GDS and from release 1.0's, and any marker that only the ECO's cut has fails
# (eco/window_drc.py); the bad input plants an M5 sliver in a window over the macros
ECO_WINDOW_DRC_JOBS ?= 4
ECO_PLANT_WINDOW = 4,15
.PHONY: eco-window-drc eco-window-drc-fails
eco-window-drc: eco-drc-windows
	$(PYTHON_EXE) eco/window_drc.py $(ECO_BUILD)/6_final.gds $(BUILD)/6_final.gds $(ECO_BUILD)/reports/drc_windows.txt \
	  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --out $(ECO_BUILD)/window_drc --jobs $(ECO_WINDOW_DRC_JOBS)

eco-window-drc-fails: eco-drc-windows
	$(call expect_failure,eco_window_drc_plant,$(PYTHON_EXE) eco/window_drc.py $(ECO_BUILD)/6_final.gds \
	  $(BUILD)/6_final.gds $(ECO_BUILD)/reports/drc_windows.txt --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	  --out $(ECO_BUILD)/window_drc_plant --window $(ECO_PLANT_WINDOW) --plant tests/cases/window_drc_plant.txt,WINDOW DRC FAIL)

# a patch record without its nets section must stop the count
eco-drc-windows-fails:
	$(call expect_failure,eco_drc_windows_no_nets,FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) eco/drc_windows.py \
	  $(ECO_BUILD)/6_final.def tests/cases/eco_record_without_nets.txt $(ECO_DRC_DRAWS),no 'nets to route' section)

# the worst setup and hold paths through each added cell, for the run record
.PHONY: eco-cone-paths
eco-cone-paths: eco-finish
	$(OPENROAD) eco/cone_paths.tcl
	@cat $(ECO_BUILD)/reports/e6_cone_paths.txt

# the layout picture of the ECO region for the run record: the north-west part of the finished database
.PHONY: eco-picture
eco-picture: eco-finish
	PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_RECORD=$(ECO_BUILD)/reports/e1_patch.txt \
	  PICTURE=$(ECO_BUILD)/logic_eco.png PICTURE_BOX="0 112 160 172.8" PICTURE_WIDTH=1400 PICTURE_HEIGHT=540 klayout -zz -r eco/picture.py

# a patch that names a cell the start database lacks must stop the stage
eco-patch-fails: finish
	@mkdir -p $(ECO_BUILD)/logs
	$(call expect_failure,eco_missing_cell,ECO_PATCH=tests/cases/eco_missing_cell.tcl ECO_BUILD=$(ECO_BUILD)/missing_cell \
	  $(OPENROAD) eco/apply.tcl,ECO FAIL: no cell u_fetch_port/_missing_)

# views, release files and checks of the ECO database, by the 1.0 targets pointed at the ECO's folder
# -o keeps make from taking the 1.0 stages as missing there
ECO_RELEASE_DIR = views-1.1
ECO_MAKE = $(MAKE) --no-print-directory -o finish -o gds -o eco BUILD=$(ECO_BUILD) NETLIST_WRITER=eco/final.tcl \
  RELEASE_DIR=$(ECO_RELEASE_DIR)
ECO_COMMITTED_RELEASE = $(shell sed -n '1s/^\# written by .* of commit \([^,]*\), run \(.*\)$$/RELEASE_COMMIT=\1 RELEASE_RUN=\2/p' \
  $(ECO_RELEASE_DIR)/$(DESIGN_NAME).lef 2>/dev/null)
ECO_SIGNOFF_CONFIG = signoff/rodeo_ktls_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco

.PHONY: eco-views eco-release-files eco-release eco-signoff-run eco-signoff-scripts eco-signoff-scripts-fail \
  eco-same-views eco-same-views-fails eco-signoff

eco-views: eco-gds
	@$(ECO_MAKE) views

eco-release-files: eco-gds
	@$(ECO_MAKE) release-files $(ECO_COMMITTED_RELEASE)

eco-release: eco-gds
	@$(ECO_MAKE) release

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# the project's own checks on the ECO database, each also on its bad input
# the ECO adds no flip-flop and keeps the clock tree and placement (its [frozen] check), so its scan chains are
# release 1.0's, as the stitch stage listed them; the scan check shifts them through the ECO's final netlist
.PHONY: eco-scan-chains
eco-scan-chains: eco-gds
	@mkdir -p $(ECO_BUILD)/reports
	cp $(BUILD)/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt

eco-signoff-scripts: eco-gds eco-scan-chains
	@$(ECO_MAKE) -k clock-tree vt-share scan-shift outline power-sources model-match check-pin-order
	XCHECK_DIR=$(ECO_BUILD)/xcheck scripts/xcheck.sh $$(ls $(ECO_SOURCES)/rtl/*.sv | grep -v ktls_pkg.sv)
	@$(MAKE) --no-print-directory eco-window-drc

eco-signoff-scripts-fail: eco-gds eco-scan-chains
	@$(ECO_MAKE) -k clock-tree-fails vt-share-fails scan-shift-fails outline-fails power-sources-fails \
	  views-check-fails check-pin-order-fails
	@$(MAKE) --no-print-directory eco-patch-fails eco-same-views-fails eco-shorts-fails eco-drc-windows-fails \
	  eco-window-drc-fails

# the ECO changes no pin, so its abstract and pin-order file equal release 1.0's but for the heading line
eco-same-views: eco-release-files
	eco/same_views.sh views $(ECO_BUILD)/release

eco-same-views-fails: eco-release-files
	$(call expect_failure,eco_same_views_moved_pin,eco/same_views.sh views $(ECO_BUILD)/release \
	  tests/cases/moved_pin_in_views.sed,FAIL)

# release 1.0 and the ECO from one clean checkout, both configurations and every own check
eco-signoff: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory eco-release-files || status=1; \
	$(MAKE) --no-print-directory eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory -k eco-signoff-scripts eco-same-views eco-signoff-scripts-fail || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-signoff: some step failed, see above"; fi; \
	exit $$status
