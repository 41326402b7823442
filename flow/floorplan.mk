# outline shared by both levels
export DIE_ASPECT = 1.2
export PARTITION_UTILIZATION = 0.58
export TOP_UTILIZATION = 0.52
export PORTS_PER_SIDE = 4
export PARTITION_MARGIN = 1.08
export PARTITION_WIDTH = 110.16

# cell area from the scanned synthesis to the routed layout, in run R10:
# the clock trees, timing repair and hold delay (the TX window's buffers and
# the SRAM inputs' hold) come after placement
# The top's own cells grew 1.30 times in run R18, with the port buffers, the
# clock delay chains and the hold cells; its tie cells and the ECO's buffers
# come on top. The partition's rows, which also follow this figure, are the
# same at 1.15 and 1.35.
export PARTITION_GROWTH = 1.20
export TOP_GROWTH = 1.24
export TOP_MARGIN = 2.16

# SRAM blocks and channels
# The plain channel between the two SRAM columns of a block is their two
# halos, and the outer column's pins escape through it from M4 to M5. The
# strip along each die edge holds the rx clock entries alone.
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export SRAM_HALO = 1.08
export SRAM_CHANNEL = 2.16
export IO_STRIP = 2.592
export ROW_MIN_WIDTH = 14

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
