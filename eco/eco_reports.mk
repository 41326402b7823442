# the project's own reports on the ECO'd top
# Each runs the frozen top's target in a make of its own, with the ECO'd
# layout as the top and results under folders of their own. The partition is
# the frozen one. This file is read before flow.mk, so its paths start from
# BUILD.

ECO_TOP_DIR ?= $(abspath $(BUILD))/flow/carob_jam_eco
ECO_REPORT_DIR := $(abspath $(BUILD))/reports/carob_jam_eco
ECO_POWER_DIR := $(abspath $(BUILD))/power/carob_jam_eco
ECO_SIM_DIR := $(abspath $(BUILD))/sim/carob_jam_eco
ECO_TOP_FILES := $(addprefix $(ECO_TOP_DIR)/,6_final.odb 6_final.v 6_final.spef)

# Reports that read both levels keep their names. Those of one level run on
# the top alone, since the partition's layout is the frozen one. The cell
# classes' negative case runs again with the ECO's class switched on.
ECO_DESIGN_REPORTS := clock-report flat-timing gray-report idle-ratio slvt-share cell-classes cell-classes-negative
ECO_LEVEL_REPORTS := scan-sim xsim check-final-floorplan
ECO_REPORTS := $(ECO_DESIGN_REPORTS) $(addsuffix -carob_jam,$(ECO_LEVEL_REPORTS))

# The settings go through the environment, where the ?= defaults of the
# report makefiles take them and the flow's own make does not look.
# Cell classes keep the frozen top's synthesised netlist and routed database,
# because the ECO keeps the frozen cells' names and adds its own copies as
# eco_cell_N. The activity runs take the patched bench, RTL and cases from
# the ECO's copy, because the frozen bench fails on the patched replay order.
eco_report_env = env \
	REPORT_DIR=$(ECO_REPORT_DIR) POWER_DIR=$(ECO_POWER_DIR) SIM_DIR=$(ECO_SIM_DIR) \
	FLOW_LOG_DIR=$(ECO_REPORT_DIR)/flow \
	TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef TOP_DB=$(ECO_TOP_DIR)/6_final.odb \
	POWER_TOP_DESIGN=$(ECO_TOP_DIR)/6_final.v SLVT_TOP_DB=$(ECO_TOP_DIR)/6_final.odb \
	SIM_NETLIST_jam_port=$(FLOW_DIR)/jam_port/6_final.v SIM_NETLIST_carob_jam=$(ECO_TOP_DIR)/6_final.v \
	FINAL_DB=$(ECO_TOP_DIR)/6_final.odb CELL_CLASSES_FUNCTIONAL_ECO=1 \
	'BENCH_TB=$(addprefix $(ECO_SRC)/,$(BENCH_TB))' 'BENCH_RTL=$(call bench_rtl,$(ECO_SRC)/)' \
	POWER_TB_DIR=$(ECO_SRC)/tb/power POWER_CASES=$(ECO_SRC)/tests/cases \
	'POWER_BENCH_ARGS=+period_ns=$(BENCH_PERIOD_NS) +cases=$(ECO_SRC)/tests/cases' \
	'OWN_REPORTS=$(ECO_REPORTS)' OWN_REPORTS_INPUTS=

.PHONY: own-reports-carob_jam_eco $(addsuffix -carob_jam_eco,$(ECO_DESIGN_REPORTS) $(ECO_LEVEL_REPORTS))
$(addsuffix -carob_jam_eco,$(ECO_DESIGN_REPORTS)): %-carob_jam_eco: eco-src
	$(eco_report_env) $(MAKE) --no-print-directory $*

$(addsuffix -carob_jam_eco,$(ECO_LEVEL_REPORTS)): %-carob_jam_eco: eco-src
	$(eco_report_env) $(MAKE) --no-print-directory $*-carob_jam

# A report that fails does not stop the others, and the target fails at the
# end if one did, as own-reports does.
# The views run the Gray-bus and idle-ratio reports into the same folders, so
# the whole set waits for them.
own-reports-carob_jam_eco: eco-src $(ECO_TOP_FILES) | views
	$(eco_report_env) $(MAKE) --no-print-directory own-reports
