MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODELS := cell_link egress_pipeline

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@ 2>&1 || (tail -40 $@; false)
	@grep -A4 '^Status' $@ | grep -v '^$$'
	@grep 'states, ' $@
