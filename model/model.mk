# ===========================================================================
# model.mk -- Murphi models of the queue and link protocol
# ===========================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Both verifiers run on every call, and a time-out fails the target.
model: $(MODEL_BUILD)/pbuf_message.verifier $(MODEL_BUILD)/pbuf_pipeline.verifier
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pbuf_message.verifier > $(MODEL_BUILD)/pbuf_message.log || (tail -n 80 $(MODEL_BUILD)/pbuf_message.log; exit 1)
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/pbuf_message.log
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pbuf_pipeline.verifier > $(MODEL_BUILD)/pbuf_pipeline.log || (tail -n 80 $(MODEL_BUILD)/pbuf_pipeline.log; exit 1)
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/pbuf_pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -std=c11 -o $@ $< -lpthread
