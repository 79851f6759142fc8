MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODELS := link_messages egress_pipeline

.PHONY: model

# a verifier exits non-zero when any of its checks fails
model: $(MODELS:%=$(MODEL_BUILD)/%)
	for name in $(MODELS); do $(MODEL_BUILD)/$$name || exit 1; done

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<
