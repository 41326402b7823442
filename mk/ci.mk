# continuous integration: function checks with coverage and mutants at both
# levels, the partition through placement with the flow's own checks, the
# floorplan check, the negative cases of the project's own checks that run on
# a placed partition, and early constraint checks on both levels

CI_DIR := $(BUILD)/ci
CI_THREADS ?= 5

.PHONY: ci ci-function-carob_jam ci-function-jam_port ci-flow ci-early
ci: ci-function-carob_jam ci-function-jam_port ci-flow
	$(MAKE) --no-print-directory ci-early

ci-function-carob_jam ci-function-jam_port: ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$* -j $(CI_THREADS)

ci-flow: bench-starts check-placed-jam_port check-floorplan-jam_port check-floorplan-negative \
	idle-ratio-negative slvt-share-negative xsim-negative scan-sim-negative scan-sim-negative-capture \
	cell-classes-negative

ci-early: place-jam_port synth-carob_jam
	signoff run signoff/jam_port.toml --early $(FLOW_DIR)/jam_port/7_detail_place.odb --out $(CI_DIR)/jam_port_early -j $(CI_THREADS)
	signoff run signoff/carob_jam.toml --early $(FLOW_DIR)/carob_jam/1_2_yosys.v --out $(CI_DIR)/carob_jam_early -j $(CI_THREADS)
