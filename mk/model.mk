MODEL_THREADS ?= 4
MODEL_DIR = $(BUILD)/model
MODEL_NAMES = retry_messages buffer_pipeline

# retry models
.PHONY: model model-rumur
model: model-rumur $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).bin)
	@for name in $(MODEL_NAMES); do \
		echo "model $$name"; \
		if $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1 \
			&& grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
			grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
		else \
			tail -n 30 $(MODEL_DIR)/$$name.log; \
			echo "model $$name failed, trace in $(MODEL_DIR)/$$name.log"; \
			exit 1; \
		fi; \
	done

model-rumur:
	@command -v rumur > /dev/null || { echo "make model needs rumur, the Debian package rumur, which is not installed"; exit 1; }

.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).c)

$(MODEL_DIR)/%.c: model/%.m | model-rumur
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# broken rules for the TX slot of a judged Nak
# Each copy of the pipeline model takes one rule that was replaced, and must
# fail on the invariant that the rule breaks.
MODEL_BROKEN = buffer_pipeline_hold_all buffer_pipeline_hold_none

.PHONY: model-broken
model-broken: $(foreach name,$(MODEL_BROKEN),$(MODEL_DIR)/$(name).bin)
	@$(call model_fails,buffer_pipeline_hold_all,no flit overwritten before it is sent)
	@$(call model_fails,buffer_pipeline_hold_none,replay ahead of every new flit)

define model_fails
echo "model $(1)"; \
if $(MODEL_DIR)/$(1).bin > $(MODEL_DIR)/$(1).log 2>&1; then \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$(1).log; \
	echo "model $(1) found no error, but must fail on \"$(2)\""; \
	exit 1; \
fi; \
if ! grep -q 'invariant "$(2)" failed' $(MODEL_DIR)/$(1).log; then \
	tail -n 30 $(MODEL_DIR)/$(1).log; \
	echo "model $(1) did not fail on \"$(2)\", trace in $(MODEL_DIR)/$(1).log"; \
	exit 1; \
fi; \
grep -E "states, .* rules fired" $(MODEL_DIR)/$(1).log; \
echo "model $(1) failed on \"$(2)\" as it must, trace in $(MODEL_DIR)/$(1).log"
endef

.SECONDARY: $(foreach name,$(MODEL_BROKEN),$(MODEL_DIR)/$(name).m $(MODEL_DIR)/$(name).c)

$(MODEL_DIR)/buffer_pipeline_hold_all.m: HOLD_RULE = HOLD_ALL
$(MODEL_DIR)/buffer_pipeline_hold_none.m: HOLD_RULE = HOLD_NONE
$(foreach name,$(MODEL_BROKEN),$(MODEL_DIR)/$(name).m): model/buffer_pipeline.m
	mkdir -p $(@D)
	sed 's/^  HOLD: HOLD_EXCEPT_END;$$/  HOLD: $(HOLD_RULE);/' $< > $@
	grep -q '^  HOLD: $(HOLD_RULE);$$' $@

$(foreach name,$(MODEL_BROKEN),$(MODEL_DIR)/$(name).c): %.c: %.m | model-rumur
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<
