PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
include $(PROJECT_DIR)/flow/floorplan.mk

export DESIGN_NAME = jam_port
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/jam_port.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# clock gates
# The capture and TX registers sit at the RDI pins on ungated branches, so
# their units get no inferred gates.
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_GATE_SKIP_MODULES = jam_rx_capture* jam_tx_stage* jam_sync* jam_reset_sync*

# floorplan
# The partition's height is the top's row pitch, so its outline is derived
# from the top's synthesised area as well.
export CORE_UTILIZATION = $(PARTITION_UTILIZATION)
export CORE_MARGIN = $(PARTITION_MARGIN)
export TOP_SYNTH_STAT = $(PARTITION_DIR)/../carob_jam/reports/synth_stat.json
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS = M4 M5

# placement
export PLACE_DENSITY = 0.68

# scan
export SCAN_CHAINS = core_clk {0 1} rx_clk {2 3}

# final
export FINAL_SOURCE = 12_setup_trim
