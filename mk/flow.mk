FLOW_THREADS ?= 12
FLOW_DIR := $(abspath $(BUILD))/flow
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
override RTL_DIR := $(abspath $(RTL_DIR))
override CONSTRAINTS_DIR := $(abspath $(CONSTRAINTS_DIR))
FLOW_SCRIPTS := $(CURDIR)/flow/scripts

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 is the only flop without a scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys's abc can hang on a long TMPDIR.
export TMPDIR := /tmp

# Reports on another layout of a level give a folder of their own here, so
# that their sessions leave the level's logs alone.
FLOW_LOG_DIR ?= $(FLOW_DIR)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_DIR)/$(1) \
	RESULTS_DIR=$(FLOW_DIR)/$(1) \
	LOG_DIR=$(FLOW_LOG_DIR)/$(1)/logs \
	REPORTS_DIR=$(FLOW_DIR)/$(1)/reports \
	OBJECTS_DIR=$(FLOW_DIR)/$(1)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	RTL_DIR=$(RTL_DIR) \
	CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	PARTITION_DIR=$(FLOW_DIR)/jam_port \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# settings each stage reads, besides the views and constraints
COMMON_SETTINGS := PLATFORM DESIGN_NAME LIB_FILES DONT_USE_CELLS SDC_FILE
SYNTH_SETTINGS := VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_KEEP_MODULES \
	SYNTH_BLACKBOXES SYNTH_BLACKBOX_PARAMETERS SYNTH_ARGS CORNER ASAP7_USE_VT ADDER_MAP_FILE ABC_AREA \
	CLOCK_GATE_MIN_FLOPS CLOCK_GATE_SKIP_MODULES ADDITIONAL_LIBS
FLOORPLAN_SETTINGS := PARTITION_GROWTH PARTITION_WIDTH TOP_GROWTH CORE_UTILIZATION CORE_MARGIN DIE_ASPECT TOP_UTILIZATION PARTITION_UTILIZATION \
	PORTS_PER_SIDE SRAM_HALO SRAM_CHANNEL IO_STRIP TOP_MARGIN PIN_LAYERS MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER ROW_MIN_WIDTH ADDITIONAL_LEFS PARTITION_LEFS PARTITION_LIBS
TAPCELL_SETTINGS := TAP_CELL_NAME SRAM_HALO
PDN_SETTINGS := SRAM_HALO
GLOBAL_PLACE_SETTINGS := PLACE_DENSITY GLOBAL_PLACEMENT_ARGS
SCAN_SETTINGS := SCAN_CHAINS
DETAIL_PLACE_SETTINGS := ROW_MIN_WIDTH IO_STRIP
CTS_SETTINGS := ADDITIONAL_LIBS PARTITION_LIBS
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ROUTING_LAYER_OVERRIDES
FINAL_SETTINGS := FILL_CELLS TAP_CELL_NAME FINAL_SOURCE

# stage runs
# A stage reruns only when the content of one of its inputs or the value of
# one of its settings changes. Each stage keeps a list of input hashes and
# setting values, and the list is rewritten only when it differs.
elapsed = mkdir -p $(FLOW_DIR)/$(1)/logs && env time -a -o $(FLOW_DIR)/$(1)/logs/elapsed.txt -f '$(2) %e s %M kB'

.PHONY: FORCE
FORCE:

empty :=
space := $(empty) $(empty)
settings = $(call orfs,$(1)) --eval 'print-settings: ; @env' print-settings \
	| grep -E '^($(subst $(space),|,$(strip $(COMMON_SETTINGS) $(2))))=' | sort

define input-hashes
$(FLOW_DIR)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@$$(call settings,$(1),$(4)) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Every stage reads the level's func constraints (SDC_FILE) when it opens
# its database, so they are among its inputs.
define stage
$(eval $(call input-hashes,$(1),$(2),$(3) $(FLOW_SCRIPTS)/$(4).tcl $(FLOW_SCRIPTS)/open.tcl $(CONSTRAINTS_DIR)/$(1).func.sdc,$(5)))
$(FLOW_DIR)/$(1)/$(2).odb: $(FLOW_DIR)/$(1)/$(2).inputs
	$$(call elapsed,$(1),$(2)) $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(4).tcl RUN_LOG_NAME_STEM=$(2)
endef

define level
$(eval $(call input-hashes,$(1),1_synth,$(sort $(wildcard $(RTL_DIR)/*.sv)) \
	$(CONSTRAINTS_DIR)/$(1).func.sdc $(FLOW_SCRIPTS)/synth.tcl,$(SYNTH_SETTINGS)))
$(FLOW_DIR)/$(1)/1_2_yosys.v: $(FLOW_DIR)/$(1)/1_synth.inputs
	rm -f $(FLOW_DIR)/$(1)/clock_period.txt
	# Two runs of the flow, one goal each: given both goals at once, a make
	# with a job server starts them side by side, and synthesis then finds no
	# canonical RTLIL yet.
	$$(call elapsed,$(1),1_1_canonicalize) $$(call orfs,$(1)) do-yosys-canonicalize
	$$(call elapsed,$(1),1_synth) $$(call orfs,$(1)) do-yosys

$(eval $(call stage,$(1),2_floorplan,$(FLOW_DIR)/$(1)/1_2_yosys.v $(CONSTRAINTS_DIR)/$(1).func.sdc $(2),floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,$(1),3_tapcell,$(FLOW_DIR)/$(1)/2_floorplan.odb $(5),tapcell,$(TAPCELL_SETTINGS)))
$(eval $(call stage,$(1),4_pdn,$(FLOW_DIR)/$(1)/3_tapcell.odb $(5),pdn,$(PDN_SETTINGS)))
$(eval $(call stage,$(1),5_global_place,$(FLOW_DIR)/$(1)/4_pdn.odb $(5),global_place,$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call stage,$(1),6_scan,$(FLOW_DIR)/$(1)/5_global_place.odb $(5),scan,$(SCAN_SETTINGS)))
$(eval $(call stage,$(1),7_detail_place,$(FLOW_DIR)/$(1)/6_scan.odb $(FLOW_SCRIPTS)/corners.tcl $(5),detail_place,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call stage,$(1),8_cts,$(FLOW_DIR)/$(1)/7_detail_place.odb $(CONSTRAINTS_DIR)/$(1).func.sdc $(FLOW_SCRIPTS)/corners.tcl $(3),cts,$(CTS_SETTINGS)))
$(eval $(call stage,$(1),9_global_route,$(FLOW_DIR)/$(1)/8_cts.odb $(FLOW_SCRIPTS)/corners.tcl $(5),global_route,$(ROUTE_SETTINGS)))
$(eval $(call stage,$(1),10_detail_route,$(FLOW_DIR)/$(1)/9_global_route.odb $(FLOW_SCRIPTS)/corners.tcl $(5),detail_route,$(ROUTE_SETTINGS)))
$(eval $(call stage,$(1),11_eco,$(FLOW_DIR)/$(1)/10_detail_route.odb $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_shift.tcl $(FLOW_SCRIPTS)/post_route.tcl $(CONSTRAINTS_DIR)/$(1).shift.sdc $(5),eco,$(ROUTE_SETTINGS)))
$(eval $(call stage,$(1),12_setup_trim,$(FLOW_DIR)/$(1)/11_eco.odb $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl \
	$(FLOW_SCRIPTS)/post_route.tcl $(FLOW_SCRIPTS)/hold_session.tcl $(FLOW_SCRIPTS)/route_eco.tcl $(CONSTRAINTS_DIR)/$(1).shift.sdc $(5),setup_trim,$(ROUTE_SETTINGS)))
$(eval $(call stage,$(1),6_final,$(FLOW_DIR)/$(1)/$(FINAL_SOURCE_$(1)).odb $(FLOW_SCRIPTS)/corners.tcl $(5),final,$(FINAL_SETTINGS)))

# The GDS is merged by the flow's own stream-out from the final DEF.
$(FLOW_DIR)/$(1)/6_final.gds: $(FLOW_DIR)/$(1)/6_final.odb $(4)
	$$(call elapsed,$(1),6_gds) $$(call orfs,$(1)) do-gds

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) eco-$(1) final-$(1) image-$(1) check-placed-$(1)
synth-$(1): $(FLOW_DIR)/$(1)/1_2_yosys.v
floorplan-$(1): $(FLOW_DIR)/$(1)/4_pdn.odb
global-place-$(1): $(FLOW_DIR)/$(1)/5_global_place.odb
place-$(1): $(FLOW_DIR)/$(1)/7_detail_place.odb
cts-$(1): $(FLOW_DIR)/$(1)/8_cts.odb
global-route-$(1): $(FLOW_DIR)/$(1)/9_global_route.odb
route-$(1): $(FLOW_DIR)/$(1)/10_detail_route.odb
eco-$(1): $(FLOW_DIR)/$(1)/12_setup_trim.odb
final-$(1): $(FLOW_DIR)/$(1)/6_final.gds

# Run on the legal placement, since the grid check needs cells on their rows.
# Stops on an untimed endpoint, an unclocked register, an unconnected supply
# pin, a macro outside the die or not fixed, and an SDC name that matches
# nothing (a warning of the timer, so it is read from the log).
check-placed-$(1): $(FLOW_DIR)/$(1)/7_detail_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	! grep -E "WARNING STA-[0-9]+\\] .*not found" $(FLOW_DIR)/$(1)/logs/check_placed.log

image-$(1): $(abspath $(BUILD))/$(1)_placed.png $(abspath $(BUILD))/$(1)_final.png
$(abspath $(BUILD))/$(1)_final.png: $(FLOW_DIR)/$(1)/6_final.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	IMAGE_STAGE=6_final IMAGE_FILE=$$@ $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl RUN_LOG_NAME_STEM=image_final

$(abspath $(BUILD))/$(1)_placed.png: $(FLOW_DIR)/$(1)/7_detail_place.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	IMAGE_FILE=$$@ $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl RUN_LOG_NAME_STEM=image
endef

# partition views
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
PARTITION_VIEWS := $(FLOW_DIR)/jam_port/jam_port.lef \
	$(FLOW_DIR)/jam_port/jam_port_slow.lib \
	$(FLOW_DIR)/jam_port/jam_port_typical.lib \
	$(FLOW_DIR)/jam_port/jam_port_fast.lib

$(eval $(call input-hashes,jam_port,abstract,$(FLOW_DIR)/jam_port/6_final.odb \
	$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/open.tcl $(CONSTRAINTS_DIR)/jam_port.func.sdc,))

$(PARTITION_VIEWS) &: $(FLOW_DIR)/jam_port/abstract.inputs
	for corner in slow typical fast; do \
		ABSTRACT_CORNER=$$corner $(call orfs,jam_port) run \
			RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=11_abstract_$$corner || exit 1; \
	done

.PHONY: abstract-jam_port
abstract-jam_port: $(PARTITION_VIEWS)

# The top's final stage opens the leaf trim's database, the partition's the
# setup trim's (FINAL_SOURCE in each level's configuration).
FINAL_SOURCE_jam_port := 12_setup_trim
FINAL_SOURCE_carob_jam := 13_leaf_trim

# The partition's outline is sized with the top's synthesised area in view.
# Every stage of the top after its floorplan loads the partition's views, so
# they are among its inputs.
$(eval $(call level,jam_port,$(FLOW_DIR)/carob_jam/1_2_yosys.v,,))
$(eval $(call level,carob_jam,$(PARTITION_VIEWS),$(PARTITION_VIEWS) $(FLOW_SCRIPTS)/clock_trunk.tcl,$(FLOW_DIR)/jam_port/6_final.gds $(FLOW_DIR)/jam_port/jam_port.lef,$(PARTITION_VIEWS)))
$(eval $(call stage,carob_jam,13_leaf_trim,$(FLOW_DIR)/carob_jam/12_setup_trim.odb $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/extract.tcl \
	$(FLOW_SCRIPTS)/post_route.tcl $(FLOW_SCRIPTS)/hold_session.tcl $(FLOW_SCRIPTS)/route_eco.tcl $(CONSTRAINTS_DIR)/carob_jam.shift.sdc $(PARTITION_VIEWS),leaf_trim,$(ROUTE_SETTINGS)))

.PHONY: synth place final images
synth: synth-jam_port synth-carob_jam
place: place-jam_port place-carob_jam
final: final-jam_port final-carob_jam
images: image-jam_port image-carob_jam

# floorplan and scan checks
GROWTH_jam_port = $(shell $(call orfs,jam_port) --eval 'print-growth: ; @echo $$(PARTITION_GROWTH)' print-growth)
GROWTH_carob_jam = $(shell $(call orfs,carob_jam) --eval 'print-growth: ; @echo $$(TOP_GROWTH)' print-growth)
.PHONY: check-floorplan check-floorplan-jam_port check-floorplan-carob_jam check-floorplan-negative
check-floorplan: check-floorplan-jam_port check-floorplan-carob_jam

check-floorplan-jam_port check-floorplan-carob_jam: check-floorplan-%: $(FLOW_DIR)/%/7_detail_place.odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$< CHECK_GROWTH=$(GROWTH_$*)

# the same targets on the routed layout, with no growth left to come
# FINAL_DB is the routed database, with % for the level.
FINAL_DB ?= $(FLOW_DIR)/%/6_final.odb
.PHONY: check-final-floorplan check-final-floorplan-jam_port check-final-floorplan-carob_jam
check-final-floorplan: check-final-floorplan-jam_port check-final-floorplan-carob_jam

check-final-floorplan-jam_port check-final-floorplan-carob_jam: check-final-floorplan-%: $(FINAL_DB)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_final_floorplan CHECK_DB=$< CHECK_GROWTH=1.0

# The case puts core_clk on the partition's outer edge and asks for routing
# up to M7, so the check must fail on both.
check-floorplan-negative:
	mkdir -p $(FLOW_DIR)/check_floorplan_negative
	! $(call orfs,jam_port) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		LOG_DIR=$(FLOW_DIR)/check_floorplan_negative RUN_LOG_NAME_STEM=check \
		MAX_ROUTING_LAYER=M7 CHECK_DB=$(CURDIR)/tests/cases/check_floorplan/jam_port_bad.def
	grep -q "^FAIL pins core_clk is on the west edge" $(FLOW_DIR)/check_floorplan_negative/check.log
	grep -q "^FAIL settings MAX_ROUTING_LAYER M7" $(FLOW_DIR)/check_floorplan_negative/check.log
