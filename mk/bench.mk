# top-level testbench: vectors from the reference model, Verilator runs
BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload idle errors delay replay skew resets registers held_slot flush_edge \
	live_writes counter_carry
BENCH_SHIFT_TESTS := shift
BENCH_PERIOD_NS := 0.941
BENCH_TB ?= tb/jam_tb_pkg.sv tb/jam_clock.sv tb/jam_die.sv tb/jam_scoreboard.sv \
	tb/jam_reg_driver.sv tb/carob_jam_tb.sv

# packages first; $(call bench_rtl,FOLDER/) lists the sources of a copy
bench_rtl = $(sort $(wildcard $(1)rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)rtl/*.sv))) \
	$(1)rtl/macro/fakeregfile_128x64.sv
BENCH_RTL ?= $(call bench_rtl,)
BENCH_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
BENCH_BINARY := $(BENCH_DIR)/obj/Vcarob_jam_tb
PYTHON ?= python3

.PHONY: cases bench bench-build bench-starts

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
		--top-module carob_jam_tb -Mdir $(@D) \
		$(BENCH_TB) $(BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) > $(@D).log 2>&1 \
		|| { tail -30 $(@D).log; exit 1; }

# A run passes when it exits 0, its last line of its own is BENCH PASS, and
# it printed no BENCH FAIL or Verilator error. Used as $(call bench_verdict,LOG)
# after status=$$? in a recipe; sets result and failed.
bench_verdict = last=$$(grep -v '^- ' $(1) | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
		! grep -q -e 'BENCH FAIL' -e '%Error' $(1); then \
		result=pass; \
	else \
		result=FAIL; failed=1; \
	fi

# Each run starts from the project's root, as sign-off runs it, and passes
# only when its last line of its own is BENCH PASS.
bench: $(BENCH_BINARY)
	@failed=0; \
	for test in $(BENCH_TESTS) $(BENCH_SHIFT_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		$(call bench_verdict,$(BENCH_DIR)/$$test.log); \
		printf '%-13s %-5s %6.1f s  %s\n' $$test $$result $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$test.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# The same runs from flops and bench variables that wake up all ones and from
# three random starts, as the gate-level runs of sign-off start; nothing may be
# judged before the reset has acted. The shift run is left out: its chains are
# flushed from an unknown start by design.
BENCH_STARTS := ones:+verilator+rand+reset+1 seed1:+verilator+rand+reset+2+verilator+seed+1 \
	seed2:+verilator+rand+reset+2+verilator+seed+2 seed3:+verilator+rand+reset+2+verilator+seed+3

bench-starts: $(BENCH_BINARY)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		for start in $(BENCH_STARTS); do \
			name=$${start%%:*}; args=$$(echo "$${start#*:}" | sed 's/+verilator/ +verilator/g'); \
			log=$(BENCH_DIR)/$$test.$$name.log; \
			$(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) $$args > $$log 2>&1; \
			status=$$?; \
			$(call bench_verdict,$$log); \
			printf '%-13s %-6s %-5s %s\n' $$test $$name $$result "$$(grep -m1 'check failed' $$log)"; \
		done; \
	done; \
	exit $$failed
