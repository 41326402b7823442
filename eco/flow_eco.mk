# functional ECO on the frozen top's final layout
# The patched RTL is synthesised with the top's own script and settings, the
# endpoints whose function changed are found against the frozen layout, and
# their cones are copied into it (scripts/eco_patch.py). The stages then
# place and route the new cells, repair slew and hold, and write the views,
# under build/flow/carob_jam_eco. Each stage reruns when the content of an
# input or a setting changes, as the frozen flow's stages do.

ECO_FLOW := $(FLOW_DIR)/carob_jam_eco
FROZEN_TOP := $(FLOW_DIR)/carob_jam
orfs_eco = $(call orfs,carob_jam) WORK_HOME=$(ECO_FLOW) RESULTS_DIR=$(ECO_FLOW) LOG_DIR=$(ECO_FLOW)/logs \
	REPORTS_DIR=$(ECO_FLOW)/reports OBJECTS_DIR=$(ECO_FLOW)/objects

define eco-hashes
$(ECO_FLOW)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@$$(call settings,carob_jam,$(3)) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis of the patched top
$(eval $(call eco-hashes,1_synth,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv)) \
	$(CONSTRAINTS_DIR)/carob_jam.func.sdc $(FLOW_SCRIPTS)/synth.tcl,$(SYNTH_SETTINGS)))
$(ECO_FLOW)/1_2_yosys.v: $(ECO_FLOW)/1_synth.inputs $(ECO_SRC)/applied
	rm -f $(ECO_FLOW)/clock_period.txt
	$(call elapsed,carob_jam_eco,1_1_canonicalize) $(orfs_eco) RTL_DIR=$(ECO_SRC)/rtl do-yosys-canonicalize
	$(call elapsed,carob_jam_eco,1_synth) $(orfs_eco) RTL_DIR=$(ECO_SRC)/rtl do-yosys

# connectivity of the frozen layout, the frozen netlist and the patched one
ECO_DUMPS := $(ECO_FLOW)/final.dump $(ECO_FLOW)/frozen.dump $(ECO_FLOW)/patched.dump
$(ECO_FLOW)/final.dump: DUMP_SOURCE = $(FROZEN_TOP)/6_final.odb
$(ECO_FLOW)/frozen.dump: DUMP_SOURCE = $(FROZEN_TOP)/1_2_yosys.v
$(ECO_FLOW)/patched.dump: DUMP_SOURCE = $(ECO_FLOW)/1_2_yosys.v
$(ECO_FLOW)/final.dump: $(FROZEN_TOP)/6_final.odb
$(ECO_FLOW)/frozen.dump: $(FROZEN_TOP)/1_2_yosys.v
$(ECO_FLOW)/patched.dump: $(ECO_FLOW)/1_2_yosys.v
$(ECO_DUMPS): scripts/eco_dump.tcl
	mkdir -p $(@D)/logs
	$(orfs_eco) run RUN_SCRIPT=$(CURDIR)/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=dump_$(basename $(@F)) \
		DUMP_DESIGN=$(DUMP_SOURCE) DUMP_FILE=$@

# the patch: edits, report and proofs
ECO_EDITS := $(ECO_FLOW)/eco_edits.tcl
ECO_REPORT := $(ECO_FLOW)/reports/eco_patch.txt
$(ECO_EDITS) $(ECO_REPORT) &: $(ECO_DUMPS) scripts/eco_patch.py
	mkdir -p $(ECO_FLOW)/reports
	$(call elapsed,carob_jam_eco,eco_patch_py) $(PYTHON) scripts/eco_patch.py \
		--final $(ECO_FLOW)/final.dump --frozen $(ECO_FLOW)/frozen.dump --patched $(ECO_FLOW)/patched.dump \
		--work $(ECO_FLOW)/proof --edits $(ECO_EDITS) --report $(ECO_REPORT)

# new cells placed and routed
$(eval $(call eco-hashes,13_eco_patch,$(FROZEN_TOP)/6_final.odb $(ECO_EDITS) $(FLOW_SCRIPTS)/eco_patch.tcl \
	$(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/post_route.tcl \
	$(FLOW_SCRIPTS)/route_eco.tcl $(CONSTRAINTS_DIR)/carob_jam.func.sdc $(PARTITION_VIEWS),$(ROUTE_SETTINGS)))
$(ECO_FLOW)/13_eco_patch.odb: $(ECO_FLOW)/13_eco_patch.inputs
	$(call elapsed,carob_jam_eco,13_eco_patch) $(orfs_eco) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_patch.tcl \
		RUN_LOG_NAME_STEM=13_eco_patch ECO_START=$(FROZEN_TOP)/6_final.odb ECO_EDITS=$(ECO_EDITS)

# slew, setup and hold of the new cells in both modes
$(eval $(call eco-hashes,14_eco_repair,$(ECO_FLOW)/13_eco_patch.odb $(FLOW_SCRIPTS)/eco_repair.tcl \
	$(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/post_route.tcl \
	$(FLOW_SCRIPTS)/route_eco.tcl $(FLOW_SCRIPTS)/hold_session.tcl $(FLOW_SCRIPTS)/extract.tcl \
	$(CONSTRAINTS_DIR)/carob_jam.func.sdc $(CONSTRAINTS_DIR)/carob_jam.shift.sdc $(PARTITION_VIEWS),$(ROUTE_SETTINGS)))
$(ECO_FLOW)/14_eco_repair.odb: $(ECO_FLOW)/14_eco_repair.inputs
	$(call elapsed,carob_jam_eco,14_eco_repair) $(orfs_eco) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_repair.tcl \
		RUN_LOG_NAME_STEM=14_eco_repair

# hand-off views
# final.tcl writes them from the stage named 12_setup_trim in the results
# folder, so the repaired layout takes that name in the ECO's folder.
$(eval $(call eco-hashes,6_final,$(ECO_FLOW)/14_eco_repair.odb $(FLOW_SCRIPTS)/eco_final.tcl \
	$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/corners.tcl \
	$(CONSTRAINTS_DIR)/carob_jam.func.sdc $(PARTITION_VIEWS),$(FINAL_SETTINGS)))
$(addprefix $(ECO_FLOW)/6_final.,odb v spef def) &: $(ECO_FLOW)/6_final.inputs
	$(orfs_eco) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_final.tcl RUN_LOG_NAME_STEM=eco_final
	$(call elapsed,carob_jam_eco,6_final) $(orfs_eco) run RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=6_final

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(FLOW_DIR)/jam_port/6_final.gds $(FLOW_DIR)/jam_port/jam_port.lef
	$(call elapsed,carob_jam_eco,6_gds) $(orfs_eco) do-gds

ECO_VIEWS := $(ECO_FLOW)/carob_jam.lef $(ECO_FLOW)/carob_jam_slow.lib \
	$(ECO_FLOW)/carob_jam_typical.lib $(ECO_FLOW)/carob_jam_fast.lib
$(ECO_VIEWS) &: $(ECO_FLOW)/6_final.odb $(FLOW_SCRIPTS)/abstract.tcl $(PARTITION_VIEWS)
	for corner in slow typical fast; do \
		ABSTRACT_CORNER=$$corner $(orfs_eco) run \
			RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=11_abstract_$$corner || exit 1; \
	done

.PHONY: eco-synth eco-patch eco-route eco-repair eco-final eco-views image-carob_jam_eco
eco-synth: $(ECO_FLOW)/1_2_yosys.v
eco-patch: $(ECO_EDITS)
eco-route: $(ECO_FLOW)/13_eco_patch.odb
eco-repair: $(ECO_FLOW)/14_eco_repair.odb
eco-final: $(ECO_FLOW)/6_final.gds
eco-views: $(ECO_VIEWS)

image-carob_jam_eco: $(abspath $(BUILD))/carob_jam_eco_final.png
$(abspath $(BUILD))/carob_jam_eco_final.png: $(ECO_FLOW)/6_final.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	IMAGE_STAGE=6_final IMAGE_FILE=$@ $(orfs_eco) run RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl RUN_LOG_NAME_STEM=image_final

# sign-off of the ECO'd top
# The first whole run of a new layout records its figures (runs/signoff.csv)
# with SIGNOFF_ECO_ARGS=--record; later runs are held to them.
SIGNOFF_ECO_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-carob_jam_eco
signoff-carob_jam_eco: $(ECO_FLOW)/6_final.gds $(ECO_SRC)/applied signoff-jam_port signoff-carob_jam
	mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/carob_jam_eco.failed
	signoff run signoff/carob_jam_eco.toml $(SIGNOFF_ECO_ARGS) --out $(SIGNOFF_DIR)/carob_jam_eco -j $(SIGNOFF_THREADS) \
		|| touch $(SIGNOFF_DIR)/carob_jam_eco.failed

# The [frozen] except list of the ECO's sign-off names the swept gates; it
# is written from the edits and committed with the configuration.
.PHONY: eco-except
eco-except: $(ECO_EDITS) scripts/eco_except.py
	$(PYTHON) scripts/eco_except.py $(ECO_EDITS) signoff/carob_jam_eco.toml
