# functional ECO on the frozen top
# The frozen RTL, bench, model and cases stay as released; the change stands
# as a patch in eco/, applied here to a copy under build/eco/src.
ECO_DIR := $(abspath $(BUILD))/eco
ECO_PATCH := eco/tx_slot_hold.patch
ECO_SRC := $(ECO_DIR)/src
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macro/*.sv tb/*.sv model/*.py tests/cases/*.hex))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	sha256sum $(ECO_PATCH) > $@

# The patched top's function checks in CI (mk/ci.mk) read the copy.
ci-function-carob_jam_eco: eco-src
