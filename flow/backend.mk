# clock tree
# the tree is built from SLVT buffers, which take about 40 ps off the slow-corner insertion delay of an LVT tree
export CTS_PIN_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# r9's leaves of 50 flip-flops over up to 84 um reached 98.7 ps of clock-pin slew at TT against 60, so leaves are
# smaller and each has a BUFx8
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_SINK_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_GATE_SINKS = 16
export CTS_GATE_SPAN = 30
export CTS_TRIM_BUFFER = BUFx2_ASAP7_75t_L
export CTS_TRIM_STEP = 20
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 5
# r9 ended global route at -6.3 ps and sign-off at -13.7 with no margin
export SETUP_MARGIN = 10
export HOLD_MARGIN = 20
# the scan shift paths need most of the hold repair, and one delay cell replaces two or three buffers there
export HOLD_BUFFER_CELLS = HB4xp67_ASAP7_75t_R
CTS_SETTINGS := CTS_PIN_BUFFER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SINK_BUFFER CTS_GATE_CELL \
  CTS_GATE_SINKS CTS_GATE_SPAN CTS_TRIM_BUFFER CTS_TRIM_STEP CTS_DELAY_BUFFER CTS_BALANCE_TOLERANCE SETUP_MARGIN HOLD_MARGIN \
  HOLD_BUFFER_CELLS REPAIR_TNS_PERCENT

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
# M2 and M3 took nearly all the detailed-route violations at a flat 0.25 while M5 to M7 stood under a third
# used, so global route leaves more of the lower layers free
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.45 M4 0.3 M5 0.25 M6 0.25 M7 0.25
# the technology LEF spaces V1 cuts by 18 nm, and the deck's V1.S.2 wants 23 nm corner to corner between cuts with
# M2 end caps. r10 reached an ICGx8DC clock pin through a V1 that hung off an 18 nm M1 arm, 4 nm across and one
# track below the cell's own V1, so the router's V1 on an M1 pin must lie inside the pin
export VIA_IN_PIN_LAYER = M1

# eco
# sign-off read the r9 swaps 8.4 ps worse than the flow (+3.8 against -4.6 ps), so the swaps aim 12 ps above zero
export ECO_SETUP_MARGIN = 12
export ECO_VT_ROUNDS = 4
# slew and capacitance repair at global route keeps this share of Liberty's limits free for the routed wires:
# r9 repaired with none, and 61 scan-enable pins reached 388 ps against 320 at sign-off
export ROUTE_SLEW_MARGIN = 20
# rounds of timing repair at global route, each on the routes that the last one left
export ROUTE_REPAIR_ROUNDS = 3
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENTS SETUP_MARGIN ROUTE_SLEW_MARGIN \
  ROUTE_REPAIR_ROUNDS \
  HOLD_MARGIN HOLD_BUFFER_CELLS REPAIR_TNS_PERCENT

# finishing
export FILL_CELLS = $(foreach vt,$(FLOW_VT),FILLER_ASAP7_75t_$(patsubst %VT,%,$(vt)) FILLERxp5_ASAP7_75t_$(patsubst %VT,%,$(vt)))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export TYPICAL_LIB_FILES = $(call corner_libs,TT) $(ADDITIONAL_LIBS)
export KIT_GDS = $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
FINISH_SETTINGS := FILL_CELLS RCX_RULES

# the project's own sign-off limits
export CLOCK_INSERTION_LIMIT = 350
export CLOCK_SKEW_LIMIT = 80
export SLVT_SHARE_LIMIT = 35
# die width and height frozen with the RTL at 37cb1f4
export FROZEN_DIE = 187.92 172.80

.PHONY: cts global_route route eco finish gds power-sources signoff-scripts signoff-scripts-fail \
  power-sources-fails clock-tree clock-tree-fails vt-share vt-share-fails scan-shift scan-shift-fails xcheck xcheck-fails \
  outline outline-fails eco-fails

cts: repair
	@SETTINGS="$(CELL_SETTINGS) $(CTS_SETTINGS) FLOW_THREADS" $(STAGE) 4_1_cts $(BUILD)/4_1_cts.odb \
	  "$(LOADER) $(FLOW_SCRIPTS)/netlist.tcl $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/cts.tcl $(SDC_FILE) $(BUILD)/3_4_placed.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl

global_route: cts
	@SETTINGS="$(CELL_SETTINGS) $(ROUTE_SETTINGS) FLOW_THREADS" ROUTE_STEP=global $(STAGE) 5_1_global_route $(BUILD)/5_1_grt.odb \
	  "$(LOADER) $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/route.tcl $(SDC_FILE) $(BUILD)/4_1_cts.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/route.tcl

route: global_route
	@SETTINGS="$(CELL_SETTINGS) $(ROUTE_SETTINGS) ROUTE_THREADS VIA_IN_PIN_LAYER" ROUTE_STEP=detailed $(STAGE) 5_2_route $(BUILD)/5_2_route.odb \
	  "$(LOADER) $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/route.tcl $(SDC_FILE) $(BUILD)/5_1_grt.odb" \
	  $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) $(FLOW_SCRIPTS)/route.tcl

# threshold voltage swaps on extracted parasitics, which change no route
# extraction runs in a session of its own (extract.tcl), since a database saved after it broke DRC and LVS in r9
eco: route
	@SETTINGS="$(CELL_SETTINGS) ECO_SETUP_MARGIN ECO_VT_ROUNDS RCX_RULES FLOW_THREADS" $(STAGE) 5_3_eco $(BUILD)/5_3_eco.odb \
	  "$(LOADER) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_vt.tcl $(SDC_FILE) $(BUILD)/5_2_route.odb" \
	  sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/extract.tcl && $(OPENROAD) $(FLOW_SCRIPTS)/eco_vt.tcl'

finish: eco
	@SETTINGS="$(CELL_SETTINGS) $(FINISH_SETTINGS) FLOW_THREADS" $(STAGE) 6_final $(BUILD)/6_final.odb \
	  "$(LOADER) $(FLOW_SCRIPTS)/finish.tcl $(SDC_FILE) $(BUILD)/5_3_eco.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/finish.tcl

gds: finish
	@SETTINGS="KIT_GDS GDS_ALLOW_EMPTY" $(STAGE) 6_gds $(BUILD)/6_final.gds "$(FLOW_SCRIPTS)/gds.py $(BUILD)/6_final.def" \
	  klayout -zz -r $(FLOW_SCRIPTS)/gds.py

# feed points where the chip's M8 straps cross the M7 straps
power-sources: finish
	$(OPENROAD) scripts/power_sources.tcl

signoff-scripts: clock-tree vt-share scan-shift xcheck outline

signoff-scripts-fail: clock-tree-fails vt-share-fails scan-shift-fails xcheck-fails outline-fails power-sources-fails \
  eco-fails

clock-tree: finish
	$(OPENROAD) scripts/clock_tree.tcl

vt-share: finish
	$(OPENROAD) scripts/vt_share.tcl

scan-shift: finish
	scripts/scan_shift.sh $(BUILD)/6_final.v

xcheck:
	scripts/xcheck.sh

outline: finish
	$(OPENROAD) scripts/outline.tcl

# each check must fail on its bad input
define expect_failure
	@mkdir -p $(BUILD)/logs
	@if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1): the check passed its bad input"; exit 1; \
	fi
	@grep -m 3 "$(3)" $(BUILD)/logs/$(1).log
	@echo "$(1): failed on its bad input, as it must"
endef

clock-tree-fails: finish
	$(call expect_failure,clock_tree_late_sram,CLOCK_TREE_EDIT=tests/cases/late_sram_clock.tcl $(OPENROAD) scripts/clock_tree.tcl,FAIL)

vt-share-fails: finish
	$(call expect_failure,vt_share_slvt,VT_SHARE_EDIT=tests/cases/all_slvt.tcl $(OPENROAD) scripts/vt_share.tcl,FAIL)

scan-shift-fails: finish
	$(OPENROAD) tests/cases/short_scan_chain.tcl > $(BUILD)/logs/scan_shift_short_edit.log
	$(call expect_failure,scan_shift_short_chain,SCAN_SHIFT_DIR=$(BUILD)/scan_shift_short scripts/scan_shift.sh $(BUILD)/scan_shift_short/6_final.v,SCAN FAIL: chain 3)

xcheck-fails:
	$(call expect_failure,xcheck_stuck_sync,XCHECK_DIR=$(BUILD)/xcheck_stuck_sync scripts/xcheck.sh tests/cases/stuck_reset_sync.sv,XCHECK FAIL)

power-sources-fails: finish
	$(call expect_failure,power_sources_moved_strap,POWER_SOURCES_EDIT=tests/cases/moved_strap.tcl $(OPENROAD) scripts/power_sources.tcl,FAIL power sources)

outline-fails: finish
	$(call expect_failure,outline_wide,OUTLINE_EDIT=tests/cases/wide_outline.tcl $(OPENROAD) scripts/outline.tcl,FAIL)

eco-fails: eco
	$(call expect_failure,eco_lost_cell,ECO_EDIT=tests/cases/lost_eco_cell.tcl $(OPENROAD) $(FLOW_SCRIPTS)/eco_vt.tcl,ECO FAIL)
