PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
include $(PROJECT_DIR)/flow/floorplan.mk

export DESIGN_NAME = carob_jam
export PLATFORM = asap7

# synthesis
# jam_port is hardened on its own and stays a black box here.
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/carob_jam.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_BLACKBOXES = jam_port
export SYNTH_BLACKBOX_PARAMETERS = MATCH_RULES
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# each row keeps its own flit-phase counter and core reset stage, which flattening would merge
export SYNTH_KEEP_MODULES = *jam_phase_counter* *jam_reset_stage*
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# macros
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*
export PARTITION_LEFS = $(PARTITION_DIR)/jam_port.lef
export PARTITION_LIBS = $(PARTITION_DIR)/jam_port_slow.lib
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds
# The stream-out reads the macros' sizes from the LEFs in its technology
# file: without the partition's, KLayout makes a dummy of no size, and the
# mirrored copies land one partition width west of their places.
ifneq ($(filter do-gds do-klayout,$(MAKECMDGOALS)),)
export ADDITIONAL_LEFS += $(PARTITION_LEFS)
endif

# clock gates
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_GATE_SKIP_MODULES = jam_sync* jam_reset_sync* jam_reset_stage*

# floorplan
export CORE_UTILIZATION = $(TOP_UTILIZATION)
export CORE_MARGIN = $(TOP_MARGIN)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS = M4 M5
# Over an SRAM the block's obstructions cover M2 to M4, so M6 is the only
# horizontal layer there, and each partition's 256 buf_wr_data nets cross
# two SRAMs (about 20 um) on M6 inside the 24.5 um of edge that their pins
# share. With the power straps and the common 25% kept back, that band had
# about 247 tracks for them, and run R38's global route stopped on overflow
# beside u_port3 (GRT-0116). The crossing wires are straight and reach no
# pin, so M6 keeps back 10% at the top (about 296 tracks).
export ROUTING_LAYER_OVERRIDES = M6 0.10

# placement
# Placement starts every cell from the core's centre, in the central column
# where nearly all of the top's cells belong, rather than from a first pass
# on wire length alone.
export PLACE_DENSITY = 0.70
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place

# scan
export SCAN_CHAINS = core_clk {32 33} cfg_clk {34}

# final
# The final views are written from the leaf trim, which runs at the top only.
export FINAL_SOURCE = 13_leaf_trim
