# gate-level simulations: scan shift through every chain, and no unknown
# control output after reset

SIM_DIR ?= $(abspath $(BUILD))/sim
SIM_FLOW_DIR ?= $(FLOW_DIR)
SIM_THREADS ?= 3
SIM_SEED ?= 1
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# netlists
# A level's final netlist once the flow writes it, else one written here from
# its placed database.
sim_netlist = $(or $(wildcard $(SIM_FLOW_DIR)/$(1)/6_final.v),$(SIM_DIR)/$(1)/7_detail_place.v)
SIM_NETLIST_jam_port ?= $(call sim_netlist,jam_port)
SIM_NETLIST_carob_jam ?= $(call sim_netlist,carob_jam)

$(SIM_DIR)/%/7_detail_place.v: $(SIM_FLOW_DIR)/%/7_detail_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ openroad -no_init -threads 1 -exit scripts/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1 || { tail $(@D)/write_netlist.log; exit 1; }

# cell models, written from the kit's Liberty at every build
SIM_LIBERTY := $(foreach vt,R L SL,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2*.lib*))
SIM_LEF := $(foreach vt,R L SL,$(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))
SIM_CLOCK_GATE := tb/gate/clock_gate_latch.v
SIM_SRAM := rtl/macro/fakeregfile_128x64.sv

$(SIM_DIR)/cells_icarus.v $(SIM_DIR)/cells_verilator.v: $(SIM_DIR)/cells_%.v: scripts/liberty_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py --simulator $* --gate-model clock_gate_latch \
		--liberty $(SIM_LIBERTY) --lef $(SIM_LEF) --out $@

# scan flops in a netlist, and in the top with its partitions placed in it
scan_flops = $$(grep -cE '^ +SDF[HL]x' $(1))
top_scan_flops = $$(( $(call scan_flops,$(SIM_NETLIST_carob_jam)) + \
	$$(grep -cE '^ +jam_port ' $(SIM_NETLIST_carob_jam)) * $(call scan_flops,$(SIM_NETLIST_jam_port)) ))

# data input bits of a netlist, every input but the clocks, resets and test controls
data_inputs = $$(awk '/^endmodule/ { exit } $$1 == "input" { name = $$NF; sub(/;$$/, "", name); \
	if (name ~ /_(clk|rst_n)[0-9]*$$|^(scan_en|test_mode|scan_in)$$/) next; \
	range = $$2; gsub(/[^0-9:]/, "", range); bits += split(range, ends, ":") == 2 ? ends[1] - ends[2] + 1 : 1 } \
	END { print bits + 0 }' $(1))

# A run passes when its exit status is 0 and its verdict line says PASS. The
# summary lines and the run time are printed either way.
define sim_run
	( start=$$(date +%s.%N); \
	$(2) > $(1) 2>&1; \
	status=$$?; \
	grep -E '^(chain|PASS|FAIL|all|[0-9]+ (shift|samples)|SCAN SIM|XSIM)' $(1); \
	printf 'run time %.1f s, log %s\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" $(1); \
	[ $$status -eq 0 ] && [ "$$(grep -E '^(SCAN SIM|XSIM) (PASS|FAIL)$$' $(1) | tail -1)" = "$(3) PASS" ] )
endef

ICARUS = iverilog -g2012 -o $(1) -s $(2) $(3) $(SIM_CLOCK_GATE) $(SIM_DIR)/cells_icarus.v $(4) \
	> $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

.PHONY: scan-sim scan-sim-jam_port scan-sim-carob_jam scan-sim-negative scan-sim-negative-capture
.PHONY: xsim xsim-jam_port xsim-carob_jam xsim-negative
scan-sim: scan-sim-jam_port scan-sim-carob_jam scan-sim-negative scan-sim-negative-capture
xsim: xsim-jam_port xsim-carob_jam xsim-negative

# scan shift
# The partition runs in Icarus, four-state, so that an unknown at a chain's
# output fails. Icarus takes over a quarter of an hour on the top, so the top
# runs in Verilator, with the partition compiled once as a block of its own
# and every flop starting from a random value. Verilator's warnings stay fatal
# there, so a net with two drivers stops the build where Icarus would show an
# unknown. Every data input changes at random around each shift edge, since
# the shift constraints drop its hold checks on the ground that scan_en
# deselects every pin it reaches.
scan-sim-jam_port: $(SIM_DIR)/cells_icarus.v $(SIM_NETLIST_jam_port) tb/gate/scan_shift_tb.sv $(SIM_CLOCK_GATE)
	mkdir -p $(SIM_DIR)/jam_port
	$(call ICARUS,$(SIM_DIR)/jam_port/scan.vvp,scan_shift_tb,tb/gate/scan_shift_tb.sv,$(SIM_NETLIST_jam_port))
	@$(call sim_run,$(SIM_DIR)/jam_port/scan_sim.log,vvp -n $(SIM_DIR)/jam_port/scan.vvp \
		+scan_flops=$(call scan_flops,$(SIM_NETLIST_jam_port)) \
		+data_inputs=$(call data_inputs,$(SIM_NETLIST_jam_port)) +seed=$(SIM_SEED),SCAN SIM)

$(SIM_DIR)/carob_jam/jam_port_block.v: $(SIM_NETLIST_jam_port)
	mkdir -p $(@D)
	awk '{ print } !done && /\);$$/ { print " /*verilator hier_block*/"; done = 1 }' $< > $@

# verilated first, then compiled by a make of its own
# verilator's hierarchical makefile gives the block's model and its sources as
# two targets of one plain rule, so its build under -j verilated the block twice
# at once into one folder and could compile the precompiled headers while the
# second run rewrote them. hier_verilation asks for one of the two. MAKEFLAGS is
# cleared so that no flag or jobserver of this make reaches verilator's makes.
VERILATOR_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL
$(SIM_DIR)/carob_jam/scan/Vscan_shift_tb: $(SIM_DIR)/cells_verilator.v $(SIM_DIR)/carob_jam/jam_port_block.v \
		$(SIM_NETLIST_carob_jam) tb/gate/scan_shift_tb.sv $(SIM_CLOCK_GATE) $(SIM_SRAM)
	rm -rf $(@D)
	$(VERILATOR_ENV) verilator --cc --exe --main --timing --hierarchical -j $(SIM_THREADS) --threads 1 \
		-Wno-lint -Wno-style --x-initial unique --x-assign unique -DTOP_LEVEL --top-module scan_shift_tb \
		-Mdir $(@D) tb/gate/scan_shift_tb.sv $(SIM_CLOCK_GATE) $(SIM_DIR)/cells_verilator.v $(SIM_SRAM) \
		$(SIM_DIR)/carob_jam/jam_port_block.v $(SIM_NETLIST_carob_jam) \
		> $(@D).log 2>&1 || { grep -m 20 -E '^%(Error|Warning)' $(@D).log; exit 1; }
	$(VERILATOR_ENV) make -C $(@D) -f Vscan_shift_tb_hier.mk -j $(SIM_THREADS) hier_build \
		>> $(@D).log 2>&1 || { grep -m 20 -E 'error|Error' $(@D).log; exit 1; }

scan-sim-carob_jam: $(SIM_DIR)/carob_jam/scan/Vscan_shift_tb
	@$(call sim_run,$(SIM_DIR)/carob_jam/scan_sim.log,$< +scan_flops=$(call top_scan_flops) \
		+data_inputs=$(call data_inputs,$(SIM_NETLIST_carob_jam)) +seed=$(SIM_SEED) \
		+verilator+rand+reset+2 +verilator+seed+$(SIM_SEED),SCAN SIM)

# The case swaps the scan inputs of the first flops of chains 0 and 1 in a
# copy of the partition's netlist, so each chain must show the other's pattern.
scan-sim-negative: $(SIM_DIR)/cells_icarus.v $(SIM_NETLIST_jam_port) tb/gate/scan_shift_tb.sv scripts/netlist_fault.py
	mkdir -p $(SIM_DIR)/negative
	$(PYTHON) scripts/netlist_fault.py --swap-chain-inputs 0 1 $(SIM_NETLIST_jam_port) $(SIM_DIR)/negative/scan_swap.v
	$(call ICARUS,$(SIM_DIR)/negative/scan.vvp,scan_shift_tb,tb/gate/scan_shift_tb.sv,$(SIM_DIR)/negative/scan_swap.v)
	@! $(call sim_run,$(SIM_DIR)/negative/scan_sim.log,vvp -n $(SIM_DIR)/negative/scan.vvp \
		+scan_flops=$(call scan_flops,$(SIM_NETLIST_jam_port)) \
		+data_inputs=$(call data_inputs,$(SIM_NETLIST_jam_port)) +seed=$(SIM_SEED),SCAN SIM)
	grep -q '^chain  0  FAIL  scan_out\[0\] carries the pattern of scan_in\[1\]' $(SIM_DIR)/negative/scan_sim.log
	grep -q '^chain  1  FAIL  scan_out\[1\] carries the pattern of scan_in\[0\]' $(SIM_DIR)/negative/scan_sim.log
	grep -qx 'SCAN SIM FAIL' $(SIM_DIR)/negative/scan_sim.log

# the case ties the scan enable of one rdi capture flop low in a copy of the
# partition's netlist, so that flop takes its rdi input in shift. with the data
# inputs random its chain must lose its pattern and keep changing, and with them
# held it must hold still and the run must fail for driving no input. the two
# runs are targets of their own so that they run side by side.
SCAN_CAPTURE_FLOP := u_rx_capture.capture_data[5]
SCAN_CAPTURE_RUNS := $(SIM_DIR)/negative/scan_capture_random.log $(SIM_DIR)/negative/scan_capture_held.log
.PHONY: $(SCAN_CAPTURE_RUNS)
scan_capture_chain = $$(printf '%2d' $$(sed -n 's/.* of chain \([0-9]*\),.*/\1/p' $(SIM_DIR)/negative/scan_capture.txt))

$(SIM_DIR)/negative/scan_capture.vvp: $(SIM_DIR)/cells_icarus.v $(SIM_NETLIST_jam_port) tb/gate/scan_shift_tb.sv \
		$(SIM_CLOCK_GATE) scripts/netlist_fault.py
	mkdir -p $(@D)
	$(PYTHON) scripts/netlist_fault.py --tie-scan-enable '$(SCAN_CAPTURE_FLOP)' $(SIM_NETLIST_jam_port) \
		$(@D)/scan_capture.v > $(@D)/scan_capture.txt
	cat $(@D)/scan_capture.txt
	$(call ICARUS,$@,scan_shift_tb,tb/gate/scan_shift_tb.sv,$(@D)/scan_capture.v)

$(SCAN_CAPTURE_RUNS): $(SIM_DIR)/negative/scan_capture_%.log: $(SIM_DIR)/negative/scan_capture.vvp
	@! $(call sim_run,$@,vvp -n $< +scan_flops=$(call scan_flops,$(SIM_NETLIST_jam_port)) \
		+data_inputs=$(call data_inputs,$(SIM_NETLIST_jam_port)) +seed=$(SIM_SEED) \
		$(if $(filter held,$*),+drive=0),SCAN SIM)

scan-sim-negative-capture: $(SCAN_CAPTURE_RUNS)
	grep -qE "^chain $(scan_capture_chain)  FAIL  pattern not seen .*, changed [1-9][0-9]* times$$" \
		$(SIM_DIR)/negative/scan_capture_random.log
	test $$(grep -c '^chain .* FAIL' $(SIM_DIR)/negative/scan_capture_random.log) -eq 1
	grep -qE "^chain $(scan_capture_chain)  FAIL  pattern not seen .*, changed 0 times$$" \
		$(SIM_DIR)/negative/scan_capture_held.log
	grep -q '^FAIL  no data input randomised in shift' $(SIM_DIR)/negative/scan_capture_held.log
	grep -qx 'SCAN SIM FAIL' $(SIM_DIR)/negative/scan_capture_random.log
	grep -qx 'SCAN SIM FAIL' $(SIM_DIR)/negative/scan_capture_held.log

# four-state
xsim-jam_port: $(SIM_DIR)/cells_icarus.v $(SIM_NETLIST_jam_port) tb/gate/four_state_tb.sv $(SIM_CLOCK_GATE)
	mkdir -p $(SIM_DIR)/jam_port
	$(call ICARUS,$(SIM_DIR)/jam_port/xsim.vvp,four_state_tb,tb/gate/four_state_tb.sv,$(SIM_NETLIST_jam_port))
	@$(call sim_run,$(SIM_DIR)/jam_port/xsim.log,vvp -n $(SIM_DIR)/jam_port/xsim.vvp,XSIM)

xsim-carob_jam: $(SIM_DIR)/cells_icarus.v $(SIM_NETLIST_jam_port) $(SIM_NETLIST_carob_jam) \
		tb/gate/four_state_tb.sv $(SIM_CLOCK_GATE) $(SIM_SRAM)
	mkdir -p $(SIM_DIR)/carob_jam
	$(call ICARUS,$(SIM_DIR)/carob_jam/xsim.vvp,four_state_tb,-DTOP_LEVEL tb/gate/four_state_tb.sv,\
		$(SIM_SRAM) $(SIM_NETLIST_jam_port) $(SIM_NETLIST_carob_jam))
	@$(call sim_run,$(SIM_DIR)/carob_jam/xsim.log,vvp -n $(SIM_DIR)/carob_jam/xsim.vvp,XSIM)

# The case cuts the flop behind buf_wr_valid off its reset in a copy of the
# partition's netlist, so that output must be found unknown.
xsim-negative: $(SIM_DIR)/cells_icarus.v $(SIM_NETLIST_jam_port) tb/gate/four_state_tb.sv scripts/netlist_fault.py
	mkdir -p $(SIM_DIR)/negative
	$(PYTHON) scripts/netlist_fault.py --hold-flop buf_wr_valid $(SIM_NETLIST_jam_port) $(SIM_DIR)/negative/xsim_hold.v
	$(call ICARUS,$(SIM_DIR)/negative/xsim.vvp,four_state_tb,tb/gate/four_state_tb.sv,$(SIM_DIR)/negative/xsim_hold.v)
	@! $(call sim_run,$(SIM_DIR)/negative/xsim.log,vvp -n $(SIM_DIR)/negative/xsim.vvp,XSIM)
	grep -q '^FAIL  buf_wr_valid   unknown' $(SIM_DIR)/negative/xsim.log
	grep -qx 'XSIM FAIL' $(SIM_DIR)/negative/xsim.log
