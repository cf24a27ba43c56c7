MODEL_DIR := build/model
MODEL_NAMES := scc_messages scc_pipeline scc_pipeline_limit
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -A3 "State Space Explored" $(MODEL_DIR)/$$name.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

.PRECIOUS: $(MODEL_DIR)/%.c

# the verifier carries its settings, so the thread count is fixed when it is generated
$(MODEL_DIR)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread
