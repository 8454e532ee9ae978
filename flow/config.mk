ifndef PROJECT_ROOT
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif

export DESIGN_NAME = rodeo_ktls
export DESIGN_NICKNAME = rodeo_ktls
export PLATFORM = asap7

# threads
# the placer, the resizer and the router give other results at another thread count, so each stage runs at a
# fixed count whatever NUM_CORES a caller gives, and CI, make signoff and a rerun share their stamps
export FLOW_THREADS = 8
export ROUTE_THREADS = 12

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/rodeo_ktls.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl

# macros
export MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
# ABC put 45% of the cells on SLVT when it could, so synthesis maps to LVT and RVT, and the resizer takes SLVT
# only for the paths that need it
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT = 1.1
export CORE_MARGIN = 2.16
export MAX_PLACED_UTILIZATION = 66

# macro placement
export WEST_EAST_KEEPOUT = 20
export CONN_CHANNEL = 12
export WIDE_CHANNEL = 8
export KEY_SPACING = 50
export MACRO_HALO = 2

# pins
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_END_SPACE = 4

# power grid
export STRAP_PITCH = 10.8

# scan
export SCAN_CHAINS = 8
export LITE_CHAIN = 7

# placement
export FLOW_VT = LVT RVT SLVT
export PLACE_DENSITY = 0.70
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export REPAIR_TNS_PERCENT = 20
export REPAIR_PASSES = 2
export MAX_FANOUT = 24
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
