# protocol models, checked by rumur outside CI

MODEL_BUILD := build/model
MODEL_NAMES := link_protocol replay_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -A4 '^Status' $(MODEL_BUILD)/$$name.log | grep -v '^$$'; \
	  grep 'states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED (exit $$code, see $(MODEL_BUILD)/$$name.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
