# hand-off views and the whole sign-off
# make signoff rebuilds both levels from the committed files to GDS, runs the
# sign-off command on each level and then the project's own reports. A
# report that fails does not stop the others; each leaves its verdict under
# build/reports, and the target fails at the end if one did.

VIEWS_DIR := $(abspath $(BUILD))/views
VIEWS_MANIFEST := $(VIEWS_DIR)/manifest.txt
RUN ?=
SIGNOFF_DIR := $(abspath $(BUILD))/signoff
SIGNOFF_THREADS ?= 8
# extra flags for both levels' sign-off runs: SIGNOFF_ARGS=--release makes the
# runs inside make signoff the release runs, with their bars
SIGNOFF_ARGS ?=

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

# every file that the views must hold, for the manifest's check
VIEWS_LEVELS := jam_port carob_jam
VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$(addprefix $(level)/$(level), \
		.gds .v .spef .lef _slow.lib _typical.lib _fast.lib .func.sdc .shift.sdc)) \
	reports/gray_report.txt $(patsubst %,reports/gray_report/%.table,$(GRAY_SESSIONS)) \
	reports/idle_ratio.txt

# the reports read the final netlists, which are not their prerequisites, so
# .WAIT holds them back until both layouts are done under make -j
.PHONY: views views-manifest-negative
views: $(PARTITION_VIEWS) $(TOP_VIEWS) $(FLOW_DIR)/jam_port/6_final.gds $(FLOW_DIR)/carob_jam/6_final.gds \
		.WAIT gray-report idle-ratio
	rm -rf $(VIEWS_DIR)
	for level in $(VIEWS_LEVELS); do \
		mkdir -p $(VIEWS_DIR)/$$level && \
		cp $(FLOW_DIR)/$$level/6_final.gds $(VIEWS_DIR)/$$level/$$level.gds && \
		cp $(FLOW_DIR)/$$level/6_final.v $(VIEWS_DIR)/$$level/$$level.v && \
		cp $(FLOW_DIR)/$$level/6_final.spef $(VIEWS_DIR)/$$level/$$level.spef && \
		cp $(FLOW_DIR)/$$level/$$level.lef $(FLOW_DIR)/$$level/$${level}_*.lib $(VIEWS_DIR)/$$level/ && \
		cp $(CONSTRAINTS_DIR)/$$level.func.sdc $(CONSTRAINTS_DIR)/$$level.shift.sdc $(VIEWS_DIR)/$$level/ || exit 1; \
	done
	mkdir -p $(VIEWS_DIR)/reports/gray_report
	cp $(REPORT_DIR)/gray_report.txt $(REPORT_DIR)/idle_ratio.txt $(VIEWS_DIR)/reports/
	cp $(patsubst %,$(REPORT_DIR)/gray_report/%.table,$(GRAY_SESSIONS)) $(VIEWS_DIR)/reports/gray_report/
	$(PYTHON) scripts/views_manifest.py --run '$(RUN)' --out $(VIEWS_MANIFEST) $(VIEWS_DIR) $(VIEWS_FILES)
	cat $(VIEWS_MANIFEST)

# an empty folder, with one view asked for
views-manifest-negative:
	@mkdir -p $(REPORT_DIR)
	folder=$$(mktemp -d) && \
		! $(PYTHON) scripts/views_manifest.py $$folder jam_port/jam_port.gds > $(REPORT_DIR)/views_manifest_negative.txt; \
		status=$$?; rm -rf $$folder; exit $$status
	cat $(REPORT_DIR)/views_manifest_negative.txt
	grep -q "^FAIL views folder .* holds no files" $(REPORT_DIR)/views_manifest_negative.txt
	grep -q "^FAIL jam_port/jam_port.gds is missing" $(REPORT_DIR)/views_manifest_negative.txt

# bump feed points
# The [power] sources of signoff/carob_jam.common.toml are this file's lines,
# written from the top's final layout, since each point must lie on an M9
# strap of its own rail.
BUMP_FILE := $(abspath $(BUILD))/reports/bump_sources.toml
$(BUMP_FILE): $(FLOW_DIR)/carob_jam/6_final.odb scripts/bump_sources.tcl
	mkdir -p $(@D)
	BUMP_DB=$< BUMP_FILE=$@ openroad -no_init -no_splash -exit scripts/bump_sources.tcl

.PHONY: bump-sources
bump-sources: $(BUMP_FILE)

.PHONY: signoff signoff-jam_port signoff-carob_jam own-reports
# The partition is judged from its own layout and views, so under make -j it
# runs beside the top's flow. A level that is not signed off leaves a marker
# rather than stopping the other level's flow, and make signoff fails at the
# end.
signoff-jam_port: $(PARTITION_VIEWS) $(FLOW_DIR)/jam_port/6_final.gds
	mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/jam_port.failed
	signoff run signoff/jam_port.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/jam_port -j $(SIGNOFF_THREADS) \
		|| touch $(SIGNOFF_DIR)/jam_port.failed

signoff-carob_jam: views signoff-jam_port
	mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/carob_jam.failed
	signoff run signoff/carob_jam.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/carob_jam -j $(SIGNOFF_THREADS) \
		|| touch $(SIGNOFF_DIR)/carob_jam.failed

OWN_REPORTS ?= flat-timing clock-report gray-report idle-ratio slvt-share scan-sim xsim \
	check-final-floorplan cell-classes reports-negative idle-ratio-negative slvt-share-negative views-manifest-negative \
	cell-classes-negative

OWN_REPORTS_INPUTS ?= views
own-reports: $(OWN_REPORTS_INPUTS)
	failed=""; \
	for report in $(OWN_REPORTS); do \
		$(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "own reports failed:$$failed"; exit 1; fi

signoff: signoff-carob_jam own-reports
	@failed=$$(cd $(SIGNOFF_DIR) && ls *.failed 2>/dev/null); \
		if [ -n "$$failed" ]; then echo "not signed off: $${failed//.failed/}"; exit 1; fi
