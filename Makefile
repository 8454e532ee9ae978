export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export BUILD ?= build/rodeo_ktls

include flow/config.mk

export FLOW_SCRIPTS := flow/scripts
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export CELL_PAD := 1
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# cell views by threshold voltage
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(FLOW_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
export SLOW_LIB_FILES := $(call corner_libs,SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES := $(call corner_libs,FF) $(ADDITIONAL_LIBS)

STAGE := flow/scripts/stage.sh
CELL_SETTINGS := FLOW_VT DONT_USE_CELLS
OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
LOADER := $(FLOW_SCRIPTS)/load.tcl
ORFS_HOME := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all synth floorplan macros pins grid taps scan stitch global_place resize repair flow_checks place \
  flow-checks-fail check-floorplan check-floorplan-fails signoff-early picture clean

all: place check-floorplan

synth:
	@mkdir -p $(BUILD)/reports
	@SETTINGS="DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND MACRO_MASTERS CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE DONT_USE_CELLS" $(STAGE) 1_synth $(BUILD)/1_synth.v "$(VERILOG_FILES) $(SYNTH_SCRIPT)" sh -c '\
	  $(ORFS) clean_synth && $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	  cp $(ORFS_HOME)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt'

floorplan: synth
	@SETTINGS="$(CELL_SETTINGS) CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PLACE_SITE FROZEN_DIE" $(STAGE) 2_1_floorplan $(BUILD)/2_1_floorplan.odb "$(LOADER) $(FLOW_SCRIPTS)/floorplan.tcl $(BUILD)/1_synth.v" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl

macros: floorplan
	@SETTINGS="$(CELL_SETTINGS) WEST_EAST_KEEPOUT CONN_CHANNEL WIDE_CHANNEL KEY_SPACING MACRO_HALO" $(STAGE) 2_2_macros $(BUILD)/2_2_macros.odb "$(LOADER) $(FLOW_SCRIPTS)/macro_place.tcl $(BUILD)/2_1_floorplan.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/macro_place.tcl

pins: macros
	@SETTINGS="$(CELL_SETTINGS) PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_END_SPACE" $(STAGE) 2_3_pins $(BUILD)/2_3_pins.odb "$(LOADER) $(FLOW_SCRIPTS)/pins.tcl $(BUILD)/2_2_macros.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/pins.tcl

grid: pins
	@SETTINGS="$(CELL_SETTINGS) STRAP_PITCH MACRO_HALO" $(STAGE) 2_4_grid $(BUILD)/2_4_grid.odb "$(LOADER) $(FLOW_SCRIPTS)/grid.tcl $(BUILD)/2_3_pins.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/grid.tcl

taps: grid
	@SETTINGS="$(CELL_SETTINGS) TAP_CELL MACRO_HALO" $(STAGE) 2_5_taps $(BUILD)/2_5_taps.odb "$(LOADER) $(FLOW_SCRIPTS)/taps.tcl $(BUILD)/2_4_grid.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/taps.tcl

scan: taps
	@SETTINGS="$(CELL_SETTINGS)" $(STAGE) 2_6_scan $(BUILD)/2_6_scan.odb "$(LOADER) $(FLOW_SCRIPTS)/netlist.tcl $(FLOW_SCRIPTS)/scan.tcl $(BUILD)/2_5_taps.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/scan.tcl

stitch: scan
	@SETTINGS="$(CELL_SETTINGS) SCAN_CHAINS LITE_CHAIN PLACE_DENSITY FLOW_THREADS" $(STAGE) 3_1_stitch $(BUILD)/3_1_stitched.odb "$(LOADER) $(FLOW_SCRIPTS)/netlist.tcl $(FLOW_SCRIPTS)/stitch.tcl $(BUILD)/2_6_scan.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/stitch.tcl

global_place: stitch
	@SETTINGS="$(CELL_SETTINGS) PLACE_DENSITY CELL_PAD MAX_FANOUT FLOW_THREADS" $(STAGE) 3_2_global_place $(BUILD)/3_2_place.odb "$(LOADER) $(FLOW_SCRIPTS)/global_place.tcl $(SDC_FILE) $(BUILD)/3_1_stitched.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/global_place.tcl

resize: global_place
	@SETTINGS="$(CELL_SETTINGS) PORT_BUFFER MAX_FANOUT FLOW_THREADS" $(STAGE) 3_3_resize $(BUILD)/3_3_resized.odb "$(LOADER) $(FLOW_SCRIPTS)/resize.tcl $(SDC_FILE) $(BUILD)/3_2_place.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/resize.tcl

repair: resize
	@SETTINGS="$(CELL_SETTINGS) REPAIR_TNS_PERCENT REPAIR_PASSES MAX_FANOUT FLOW_THREADS" $(STAGE) 3_4_repair $(BUILD)/3_4_placed.odb "$(LOADER) $(FLOW_SCRIPTS)/repair.tcl $(SDC_FILE) $(BUILD)/3_3_resized.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/repair.tcl

flow_checks: repair
	@SETTINGS="$(CELL_SETTINGS)" CHECK_DB=$(BUILD)/3_4_placed.odb $(STAGE) 3_5_flow_checks $(BUILD)/reports/flow_checks.txt \
	  "$(LOADER) $(FLOW_SCRIPTS)/flow_checks.tcl $(SDC_FILE) $(BUILD)/3_4_placed.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/flow_checks.tcl

place: flow_checks

# one fault of each kind must fail the flow checks
flow-checks-fail: repair
	@if CHECK_EDIT=tests/cases/broken_placement.tcl CHECK_DB=$(BUILD)/3_4_placed.odb BUILD=$(BUILD)/broken \
	    $(OPENROAD) $(FLOW_SCRIPTS)/flow_checks.tcl > $(BUILD)/logs/flow_checks_broken.log 2>&1; then \
	  echo "the flow checks passed a broken placement"; exit 1; \
	fi
	@for kind in sdc timing macro supply; do \
	  grep -m 1 "^$$kind: " $(BUILD)/logs/flow_checks_broken.log || { echo "no $$kind failure"; exit 1; }; \
	done
	@echo "the flow checks failed on each fault, as they must"

# floorplan and scan targets on the placed database
check-floorplan: repair
	$(OPENROAD) scripts/check_floorplan.tcl

# a pin moved off its partner's track must fail the check
check-floorplan-fails: repair
	@if CHECK_EDIT=tests/cases/moved_out_pin.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a database with a moved pin"; exit 1; \
	fi
	@grep "FAIL pins: out_tdata\[17\]" $(BUILD)/logs/check_floorplan_moved_pin.log
	@echo "check_floorplan failed on the moved pin, as it must"

signoff-early: repair
	signoff run signoff/rodeo_ktls.toml --early $(BUILD)/3_4_placed.odb

clean:
	rm -rf $(BUILD)

# layout picture of the placed design
picture: repair
	@mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(BUILD)/3_4_placed.odb PICTURE_DEF=$(BUILD)/pictures/3_4_placed.def $(OPENROAD) $(FLOW_SCRIPTS)/write_def.tcl > /dev/null
	PICTURE_DEF=$(BUILD)/pictures/3_4_placed.def PICTURE=$(BUILD)/pictures/3_4_placed.png klayout -zz -r $(FLOW_SCRIPTS)/picture.py

include flow/backend.mk
include flow/views.mk
include flow/signoff.mk
include ci.mk
