# the project's own timing reports
# sta runs REPORT_THREADS workers beside its main thread. Sessions run one
# after another, and with make -j each should get fewer.
REPORT_DIR ?= $(abspath $(BUILD))/reports
REPORT_THREADS ?= 2
TOP_NETLIST ?= $(FLOW_DIR)/carob_jam/6_final.v
TOP_SPEF ?= $(FLOW_DIR)/carob_jam/6_final.spef
PORT_NETLIST ?= $(FLOW_DIR)/jam_port/6_final.v
PORT_SPEF ?= $(FLOW_DIR)/jam_port/6_final.spef
TOP_SDC_func ?= constraints/carob_jam.flat_func.sdc
TOP_SDC_shift ?= constraints/carob_jam.flat_shift.sdc
PORT_SDC_func ?= constraints/jam_port.func.sdc
REPORT_CLOCKS ?= propagated

# Before routing, REPORT_INPUTS=placed takes netlists and placement parasitics
# written from the placed databases under PLACED_DIR. Those have no clock
# tree, so flat timing keeps its clocks ideal there.
REPORT_INPUT_TARGETS :=
PLACED_DIR ?= $(FLOW_DIR)
ifeq ($(REPORT_INPUTS),placed)
TOP_NETLIST := $(REPORT_DIR)/placed/carob_jam.v
TOP_SPEF := $(REPORT_DIR)/placed/carob_jam.spef
PORT_NETLIST := $(REPORT_DIR)/placed/jam_port.v
PORT_SPEF := $(REPORT_DIR)/placed/jam_port.spef
REPORT_CLOCKS := ideal
REPORT_INPUT_TARGETS := placed-report-inputs
endif

# the kit's Liberty for SS, FF and TT, with the SRAM's typical view
kit_corner = $(patsubst SS,WC,$(patsubst FF,BC,$(patsubst TT,TC,$(1))))
corner_libraries = $(shell MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/carob_jam/config.mk WORK_HOME=$(FLOW_DIR)/carob_jam \
	PARTITION_DIR=$(FLOW_DIR)/jam_port \
	--eval 'print-libraries: ; @echo $$($(call kit_corner,$(1))_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	print-libraries)

# One sta session: report, session, script, level, mode, corner, SDC, clocks.
# Its log ends in PASS or FAIL and its exit status is kept beside it, and
# report_summary.tcl joins the sessions.
define report_session
	@mkdir -p $(REPORT_DIR)/$(1)
	@rm -f $(REPORT_DIR)/$(1)/$(2).log $(REPORT_DIR)/$(1)/$(2).table $(REPORT_DIR)/$(1)/$(2).status
	@echo "sta scripts/$(3).tcl > $(REPORT_DIR)/$(1)/$(2).log"
	@REPORT_TABLE=$(REPORT_DIR)/$(1)/$(2).table REPORT_LEVEL=$(4) REPORT_MODE=$(5) \
		REPORT_CORNER=$(6) REPORT_SDC=$(7) REPORT_CLOCKS=$(8) \
		REPORT_LIBS='$(call corner_libraries,$(6))' \
		TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
		PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF=$(PORT_SPEF) \
		sta -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/$(3).tcl \
		> $(REPORT_DIR)/$(1)/$(2).log 2>&1; echo $$? > $(REPORT_DIR)/$(1)/$(2).status
	@tail -n 1 $(REPORT_DIR)/$(1)/$(2).log
endef

report_summary = set -o pipefail; tclsh scripts/report_summary.tcl \
	$(addprefix $(REPORT_DIR)/$(1)/,$(2)) | tee $(REPORT_DIR)/$(1).txt

word_of = $(word $(1),$(subst _, ,$(2)))

# flat timing, one session a mode and corner
FLAT_SESSIONS := func_SS func_FF func_TT shift_SS shift_FF shift_TT
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@$(call report_summary,flat_timing,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(REPORT_INPUT_TARGETS)
	$(call report_session,flat_timing,$*,flat_timing,carob_jam,$(call word_of,1,$*),$(call word_of,2,$*),$(TOP_SDC_$(call word_of,1,$*)),$(REPORT_CLOCKS))

# clock insertion and skew, with the clocks always propagated
CLOCK_SESSIONS := SS FF
.PHONY: clock-report $(addprefix clock-report-,$(CLOCK_SESSIONS))
clock-report: $(addprefix clock-report-,$(CLOCK_SESSIONS))
	@$(call report_summary,clock_report,$(CLOCK_SESSIONS))

$(addprefix clock-report-,$(CLOCK_SESSIONS)): clock-report-%: $(REPORT_INPUT_TARGETS)
	$(call report_session,clock_report,$*,clock_report,carob_jam,func,$*,$(TOP_SDC_func),propagated)

# Gray-bus skew in the flat design and in the partition alone
GRAY_SESSIONS := carob_jam_SS carob_jam_FF jam_port_SS jam_port_FF
.PHONY: gray-report $(addprefix gray-report-,$(GRAY_SESSIONS))
gray-report: $(addprefix gray-report-,$(GRAY_SESSIONS))
	@$(call report_summary,gray_report,$(GRAY_SESSIONS))

$(addprefix gray-report-,$(filter carob_jam_%,$(GRAY_SESSIONS))): gray-report-carob_jam_%: $(REPORT_INPUT_TARGETS)
	$(call report_session,gray_report,carob_jam_$*,gray_report,carob_jam,func,$*,$(TOP_SDC_func),propagated)

$(addprefix gray-report-,$(filter jam_port_%,$(GRAY_SESSIONS))): gray-report-jam_port_%: $(REPORT_INPUT_TARGETS)
	$(call report_session,gray_report,jam_port_$*,gray_report,jam_port,func,$*,$(PORT_SDC_func),propagated)

.PHONY: reports
reports: flat-timing clock-report gray-report

# negative cases
# Each runs a session on each of its constraint cases in tests/cases/reports
# and passes only when every one fails with the expected reason.
.PHONY: reports-negative flat-timing-negative clock-report-negative gray-report-negative
reports-negative: flat-timing-negative clock-report-negative gray-report-negative

flat-timing-negative: $(REPORT_INPUT_TARGETS)
	$(call report_session,negative,flat_timing,flat_timing,carob_jam,func,SS,tests/cases/reports/carob_jam.rx5_no_input_delay.sdc,$(REPORT_CLOCKS))
	grep -qx 1 $(REPORT_DIR)/negative/flat_timing.status
	tail -n 1 $(REPORT_DIR)/negative/flat_timing.log | grep -q "^FAIL .*257 inputs have no input delay and reach endpoints unconstrained (rdi_rx5_.* to u_port5/.*first)"

clock-report-negative: $(REPORT_INPUT_TARGETS)
	$(call report_session,negative,clock_report,clock_report,carob_jam,func,SS,tests/cases/reports/carob_jam.no_rx_clk2.sdc,propagated)
	grep -qx 1 $(REPORT_DIR)/negative/clock_report.status
	tail -n 1 $(REPORT_DIR)/negative/clock_report.log | grep -q "^FAIL .*clock rx_clk2 not found"
	$(call report_session,negative,clock_report_tx,clock_report,carob_jam,func,SS,tests/cases/reports/carob_jam.port5_core_clk_late.sdc,propagated)
	grep -qx 1 $(REPORT_DIR)/negative/clock_report_tx.status
	tail -n 1 $(REPORT_DIR)/negative/clock_report_tx.log \
		| grep -q "^FAIL .*TX launch spread [0-9.]* ps, over 40 (.* to u_port5/[^ ]*/CLK at [0-9.]* ps)"

gray-report-negative: $(REPORT_INPUT_TARGETS)
	$(call report_session,negative,gray_report,gray_report,jam_port,func,SS,tests/cases/reports/jam_port.asynchronous_groups.sdc,propagated)
	grep -qx 1 $(REPORT_DIR)/negative/gray_report.status
	tail -n 1 $(REPORT_DIR)/negative/gray_report.log | grep -q "^FAIL .*jam_port write_pointer: paths of bits 0 1 2 3 4 are unconstrained"

# cell classes
# Each level's final database is read with its routed database from before
# the ECO stage and its synthesised netlist. The partition's session writes
# its counts, and the top's session adds its own and writes the table.
PORT_DB ?= $(FLOW_DIR)/jam_port/6_final.odb
TOP_DB ?= $(FLOW_DIR)/carob_jam/6_final.odb
PORT_ROUTED_DB ?= $(FLOW_DIR)/jam_port/10_detail_route.odb
TOP_ROUTED_DB ?= $(FLOW_DIR)/carob_jam/10_detail_route.odb
PORT_SYNTH_NETLIST ?= $(FLOW_DIR)/jam_port/1_2_yosys.v
TOP_SYNTH_NETLIST ?= $(FLOW_DIR)/carob_jam/1_2_yosys.v
CELL_CLASSES_DIR := $(REPORT_DIR)/cell_classes
CELL_CLASSES_TOP_SETTINGS := CELL_CLASSES_PARTITION=$(CELL_CLASSES_DIR)/jam_port.tsv \
	CELL_CLASSES_TABLE=$(REPORT_DIR)/cell_classes.txt

# One session: level, database, routed database, synthesised netlist, log
# name, further settings.
define cell_classes_session
	@echo "openroad scripts/cell_classes.tcl > $(CELL_CLASSES_DIR)/$(5).log"
	@CELL_CLASSES_LEVEL=$(1) CELL_CLASSES_DB=$(2) CELL_CLASSES_ROUTED_DB=$(3) CELL_CLASSES_SYNTH=$(4) \
		CELL_CLASSES_RESULT=$(CELL_CLASSES_DIR)/$(5).tsv $(6) \
		openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/cell_classes.tcl \
		> $(CELL_CLASSES_DIR)/$(5).log 2>&1; echo $$? > $(CELL_CLASSES_DIR)/$(5).status
endef

# A partition session that stops leaves its reason in its counts, which
# the top's session reports.
.PHONY: cell-classes cell-classes-negative
cell-classes:
	@mkdir -p $(CELL_CLASSES_DIR)
	@rm -f $(CELL_CLASSES_DIR)/* $(REPORT_DIR)/cell_classes.txt
	$(call cell_classes_session,jam_port,$(PORT_DB),$(PORT_ROUTED_DB),$(PORT_SYNTH_NETLIST),jam_port,)
	$(call cell_classes_session,carob_jam,$(TOP_DB),$(TOP_ROUTED_DB),$(TOP_SYNTH_NETLIST),carob_jam,$(CELL_CLASSES_TOP_SETTINGS))
	@cat $(REPORT_DIR)/cell_classes.txt
	@grep -qx 0 $(CELL_CLASSES_DIR)/carob_jam.status && tail -n 1 $(REPORT_DIR)/cell_classes.txt | grep -qx PASS

# The case is a partition of a few cells of every class and one spare
# buffer whose name no stage of the flow gives.
cell_classes_lefs = $(shell MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/jam_port/config.mk WORK_HOME=$(FLOW_DIR)/jam_port \
	--eval 'print-lefs: ; @echo $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)' print-lefs)

CELL_CLASSES_CASE := tests/cases/cell_classes
cell-classes-negative:
	@mkdir -p $(CELL_CLASSES_DIR)
	@rm -f $(CELL_CLASSES_DIR)/negative.* $(REPORT_DIR)/cell_classes_negative.txt
	$(call cell_classes_session,jam_port,$(CELL_CLASSES_CASE)/jam_port.def,$(CELL_CLASSES_CASE)/jam_port_routed.def,$(CELL_CLASSES_CASE)/jam_port_synth.v,negative,CELL_CLASSES_TABLE=$(REPORT_DIR)/cell_classes_negative.txt CELL_CLASSES_LEFS='$(cell_classes_lefs)')
	cat $(REPORT_DIR)/cell_classes_negative.txt
	grep -qx 1 $(CELL_CLASSES_DIR)/negative.status
	tail -n 1 $(REPORT_DIR)/cell_classes_negative.txt | grep -qx "FAIL 1 cell of jam_port of no class: spare8 (BUFx2_ASAP7_75t_R)"

# development inputs from the placed databases
.PHONY: placed-report-inputs
placed-report-inputs: $(REPORT_DIR)/placed/jam_port.spef $(REPORT_DIR)/placed/carob_jam.spef

$(REPORT_DIR)/placed/%.spef: $(PLACED_DIR)/%/7_detail_place.odb scripts/write_placed_views.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< NETLIST_FILE=$(@D)/$*.v SPEF_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		LIB_FILES='$(call corner_libraries,SS)' \
		openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/write_placed_views.tcl \
		> $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
