# hand-off views and the whole sign-off
# make signoff rebuilds both levels from the committed files to GDS, runs the
# sign-off command on each level and then the project's own reports. A
# report that fails does not stop the others; each leaves its verdict under
# build/reports, and the target fails at the end if one did.

VIEWS_DIR := $(abspath $(BUILD))/views
SIGNOFF_DIR := $(abspath $(BUILD))/signoff
SIGNOFF_THREADS ?= 8

# top views, one corner a session, as for the partition
TOP_VIEWS := $(FLOW_DIR)/carob_jam/carob_jam.lef \
	$(FLOW_DIR)/carob_jam/carob_jam_slow.lib \
	$(FLOW_DIR)/carob_jam/carob_jam_typical.lib \
	$(FLOW_DIR)/carob_jam/carob_jam_fast.lib

$(eval $(call input-hashes,carob_jam,abstract,$(FLOW_DIR)/carob_jam/6_final.odb \
	$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/open.tcl $(CONSTRAINTS_DIR)/carob_jam.func.sdc $(PARTITION_VIEWS),))

$(TOP_VIEWS) &: $(FLOW_DIR)/carob_jam/abstract.inputs
	for corner in slow typical fast; do \
		ABSTRACT_CORNER=$$corner $(call orfs,carob_jam) run \
			RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=11_abstract_$$corner || exit 1; \
	done

.PHONY: views
views: $(PARTITION_VIEWS) $(TOP_VIEWS) $(FLOW_DIR)/jam_port/6_final.gds $(FLOW_DIR)/carob_jam/6_final.gds
	rm -rf $(VIEWS_DIR)
	for level in jam_port carob_jam; do \
		mkdir -p $(VIEWS_DIR)/$$level && \
		cp $(FLOW_DIR)/$$level/6_final.gds $(VIEWS_DIR)/$$level/$$level.gds && \
		cp $(FLOW_DIR)/$$level/6_final.v $(VIEWS_DIR)/$$level/$$level.v && \
		cp $(FLOW_DIR)/$$level/6_final.spef $(VIEWS_DIR)/$$level/$$level.spef && \
		cp $(FLOW_DIR)/$$level/$$level.lef $(FLOW_DIR)/$$level/$${level}_*.lib $(VIEWS_DIR)/$$level/ && \
		cp $(CONSTRAINTS_DIR)/$$level.func.sdc $(CONSTRAINTS_DIR)/$$level.shift.sdc $(VIEWS_DIR)/$$level/ || exit 1; \
	done
	ls -l $(VIEWS_DIR)/*

# bump feed points
# The [power] sources of signoff/carob_jam.toml are this file's lines,
# written from the top's final layout, since each point must lie on an M9
# strap of its own rail.
BUMP_FILE := $(abspath $(BUILD))/reports/bump_sources.toml
$(BUMP_FILE): $(FLOW_DIR)/carob_jam/6_final.odb scripts/bump_sources.tcl
	mkdir -p $(@D)
	BUMP_DB=$< BUMP_FILE=$@ openroad -no_init -no_splash -exit scripts/bump_sources.tcl

.PHONY: bump-sources
bump-sources: $(BUMP_FILE)

.PHONY: signoff signoff-jam_port signoff-carob_jam own-reports
signoff-jam_port: views
	signoff run signoff/jam_port.toml --out $(SIGNOFF_DIR)/jam_port -j $(SIGNOFF_THREADS)

signoff-carob_jam: views signoff-jam_port
	signoff run signoff/carob_jam.toml --out $(SIGNOFF_DIR)/carob_jam -j $(SIGNOFF_THREADS)

OWN_REPORTS := flat-timing clock-report gray-report idle-ratio slvt-share scan-sim xsim \
	check-final-floorplan reports-negative idle-ratio-negative slvt-share-negative

own-reports: views
	failed=""; \
	for report in $(OWN_REPORTS); do \
		$(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "own reports failed:$$failed"; exit 1; fi

signoff: signoff-carob_jam own-reports
