# idle ratio and SLVT share reports
POWER_DIR ?= $(abspath $(BUILD))/power
REPORT_DIR ?= $(abspath $(BUILD))/reports
POWER_THREADS := 3
POWER_BINARY := $(POWER_DIR)/obj/Vcarob_jam_power
POWER_RUNS := idle workload
POWER_ROOT := carob_jam_power/tb/dut
POWER_PORTS := 0 1 2 3 4 5 6 7

# Each input is a database (.odb, wires estimated from placement) or a final
# netlist (.v, with the .spef beside it when present).
POWER_PARTITION_DESIGN ?= $(FLOW_DIR)/jam_port/6_final.v
POWER_TOP_DESIGN ?= $(FLOW_DIR)/carob_jam/6_final.v
SLVT_PARTITION_DB ?= $(FLOW_DIR)/jam_port/6_final.odb
SLVT_TOP_DB ?= $(FLOW_DIR)/carob_jam/6_final.odb

.PHONY: idle-ratio idle-ratio-negative power-runs slvt-share slvt-share-negative

# activity runs
# The bench writes no files, so a wrapper top dumps the design's activity in
# a window of each run. The bench's dies, scoreboards and drivers are left out
# of the trace.
POWER_TB_DIR ?= tb/power
POWER_CASES ?= tests/cases
POWER_BENCH_ARGS ?= +period_ns=$(BENCH_PERIOD_NS)

$(POWER_BINARY): $(BENCH_TB) $(BENCH_RTL) $(POWER_TB_DIR)/carob_jam_power.sv $(POWER_TB_DIR)/trace.vlt
	@mkdir -p $(@D)
	verilator --binary --timing --trace --trace-max-width 4096 -Wno-fatal --timescale 1ns/1ps \
		-j $(POWER_THREADS) --top-module carob_jam_power -Mdir $(@D) $(POWER_TB_DIR)/trace.vlt \
		$(BENCH_TB) $(BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) $(POWER_TB_DIR)/carob_jam_power.sv \
		> $(@D).log 2>&1 || { tail -30 $(@D).log; exit 1; }

$(addprefix $(POWER_DIR)/,$(addsuffix .vcd,$(POWER_RUNS))): $(POWER_DIR)/%.vcd: $(POWER_BINARY) $(POWER_CASES)/%.rx.hex $(POWER_CASES)/%.tx.hex
	rm -f $@
	$(POWER_BINARY) +test=$* $(POWER_BENCH_ARGS) +vcd=$@ > $(POWER_DIR)/$*.log 2>&1
	@grep -q "^POWER WINDOW $* " $(POWER_DIR)/$*.log || { echo "FAIL the $* run opened no activity window"; exit 1; }
	@! grep "POWER FAIL" $(POWER_DIR)/$*.log
	@test "$$(grep -v '^- ' $(POWER_DIR)/$*.log | tail -1)" = "BENCH PASS" || { echo "FAIL the $* run did not pass"; exit 1; }

power-runs: $(addprefix $(POWER_DIR)/,$(addsuffix .vcd,$(POWER_RUNS)))

# idle ratio
# A database holds one level, so the partition is read once and annotated
# with each port's activity in turn. A final netlist of the top links the
# partition's netlist, and one annotation covers every level.
power_session = $(call orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/scripts/idle_ratio.tcl RUN_LOG_NAME_STEM=idle_ratio \
	POWER_DESIGN=$(2) POWER_PARTITION=$(3) 'POWER_SCOPES=$(4)' \
	POWER_RUN_DIR=$(POWER_DIR) POWER_WORK=$(POWER_DIR)/$(1) POWER_RESULT=$(POWER_DIR)/$(1).tsv \
	POWER_MAP_SCRIPT=$(CURDIR)/scripts/map_activity.py PYTHON=$(PYTHON)

# A session that stops leaves its reason in its results, so the report's
# last line gives it.
idle-ratio: FLOW_THREADS = $(POWER_THREADS)
idle-ratio: power-runs
	@mkdir -p $(REPORT_DIR)
	rm -f $(POWER_DIR)/jam_port.tsv $(POWER_DIR)/carob_jam.tsv $(REPORT_DIR)/idle_ratio.txt
ifeq ($(suffix $(POWER_TOP_DESIGN)),.odb)
	-$(call power_session,jam_port,$(POWER_PARTITION_DESIGN),,$(foreach port,$(POWER_PORTS),$(POWER_ROOT)/u_port$(port)))
	-$(call power_session,carob_jam,$(POWER_TOP_DESIGN),,$(POWER_ROOT))
	set -o pipefail; $(PYTHON) scripts/idle_ratio.py $(POWER_DIR)/jam_port.tsv $(POWER_DIR)/carob_jam.tsv \
		| tee $(REPORT_DIR)/idle_ratio.txt
else
	-$(call power_session,carob_jam,$(POWER_TOP_DESIGN),$(POWER_PARTITION_DESIGN),$(POWER_ROOT))
	set -o pipefail; $(PYTHON) scripts/idle_ratio.py $(POWER_DIR)/carob_jam.tsv | tee $(REPORT_DIR)/idle_ratio.txt
endif

# The case holds results in which idle power is 17% of full load.
idle-ratio-negative:
	@mkdir -p $(REPORT_DIR)
	! $(PYTHON) scripts/idle_ratio.py tests/cases/idle_ratio/jam_port.tsv \
		tests/cases/idle_ratio/carob_jam.tsv > $(REPORT_DIR)/idle_ratio_negative.txt
	cat $(REPORT_DIR)/idle_ratio_negative.txt
	grep -q "^FAIL idle power is 17.0% of full load, above 15%" $(REPORT_DIR)/idle_ratio_negative.txt

# SLVT share
slvt_session = $(call orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share$(3) \
	SLVT_DESIGN=$(2) SLVT_RESULT=$(POWER_DIR)/slvt_$(1)$(3).tsv

slvt-share: FLOW_THREADS = $(POWER_THREADS)
slvt-share:
	@mkdir -p $(POWER_DIR) $(REPORT_DIR)
	rm -f $(POWER_DIR)/slvt_jam_port.tsv $(POWER_DIR)/slvt_carob_jam.tsv $(REPORT_DIR)/slvt_share.txt
	-$(call slvt_session,jam_port,$(SLVT_PARTITION_DB))
	-$(call slvt_session,carob_jam,$(SLVT_TOP_DB))
	set -o pipefail; $(PYTHON) scripts/slvt_share.py $(POWER_DIR)/slvt_jam_port.tsv $(POWER_DIR)/slvt_carob_jam.tsv \
		| tee $(REPORT_DIR)/slvt_share.txt

# The case's partition has four SLVT cells among eight logic cells, and its
# top is eight stub partitions beside two RVT cells.
slvt-share-negative: FLOW_THREADS = $(POWER_THREADS)
slvt-share-negative:
	@mkdir -p $(POWER_DIR) $(REPORT_DIR)
	rm -f $(POWER_DIR)/slvt_jam_port_negative.tsv $(POWER_DIR)/slvt_carob_jam_negative.tsv
	$(call slvt_session,jam_port,$(CURDIR)/tests/cases/slvt_share/jam_port_bad.def,_negative)
	$(call slvt_session,carob_jam,$(CURDIR)/tests/cases/slvt_share/carob_jam.def,_negative) \
		PARTITION_DIR=$(CURDIR)/tests/cases/slvt_share
	! $(PYTHON) scripts/slvt_share.py $(POWER_DIR)/slvt_jam_port_negative.tsv \
		$(POWER_DIR)/slvt_carob_jam_negative.tsv > $(REPORT_DIR)/slvt_share_negative.txt
	cat $(REPORT_DIR)/slvt_share_negative.txt
	grep -q "^FAIL jam_port SLVT share 50.0% above 28%" $(REPORT_DIR)/slvt_share_negative.txt
