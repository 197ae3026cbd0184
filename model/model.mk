MODEL_DIR := model
MODEL_OUT := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 2
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

# each run is name:model:constant overrides (NAME=value, comma separated)
MODEL_RUNS := \
	links_reset:links: \
	links_disable:links:CREDITS=1,RESETS=0,DISABLES=1 \
	channel_queue:channel:REFRESH=false \
	channel_refresh:channel:QUEUE_DEPTH=2 \
	reload:reload:

# each switch undone must make its run fail
MODEL_BAD := \
	links_disable:DRAIN_BEFORE_DISABLE \
	links_disable:DISABLED_CHANNEL_TAKES_LINK \
	links_reset:CUT_WRITE_UNDEFINED \
	links_reset:RECOVERY_WAIT \
	channel_queue:PICK_BYPASS \
	channel_queue:HIT_HOLD \
	channel_queue:PRECHARGE_WAITS_FOR_OLDER_ONLY \
	channel_queue:RRB_STALL \
	channel_refresh:REFRESH_CLEARS_ROW_OPENED \
	channel_refresh:FORCED_REFRESH_STOPS_COLUMNS \
	reload:RELOAD_WAITS_FOR_LANDING \
	reload:COMMIT_GATED_BY_RING_BUSY \
	reload:LANDING_BOUNDED

.PHONY: model model-bad model-ref

model: model-ref
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; overrides=$${rest#*:}; \
	  $(MAKE) --no-print-directory model-one NAME=$$name SOURCE=$$source OVERRIDES="$$overrides" EXPECT=pass; \
	done

model-bad:
	@command -v $(RUMUR) >/dev/null || { echo "model-bad: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@set -e; for bad in $(MODEL_BAD); do \
	  base=$${bad%%:*}; switch=$${bad#*:}; \
	  for run in $(MODEL_RUNS); do \
	    name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; overrides=$${rest#*:}; \
	    if [ "$$name" = "$$base" ]; then \
	      $(MAKE) --no-print-directory model-one NAME=$${name}_no_$$switch SOURCE=$$source \
	        OVERRIDES="$$overrides$${overrides:+,}$$switch=false" EXPECT=fail; \
	    fi; \
	  done; \
	done

model-ref:
	python3 $(MODEL_DIR)/test_ref.py

# one run: apply the overrides to the constants, generate, compile, check
.PHONY: model-one
model-one:
	@src=$(MODEL_OUT)/$(NAME).m; cp $(MODEL_DIR)/murphi/$(SOURCE).m $$src; \
	for pair in $$(echo "$(OVERRIDES)" | tr ',' ' '); do \
	  key=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$key: " $$src || { echo "model: no constant $$key in $(SOURCE).m"; exit 1; }; \
	  sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$src; \
	done; \
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_OUT)/$(NAME).c $$src || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(NAME) $(MODEL_OUT)/$(NAME).c -lpthread || exit 1; \
	start=$$(date +%s); \
	$(MODEL_OUT)/$(NAME) > $(MODEL_OUT)/$(NAME).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -a -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(NAME).log | tail -1); \
	message=$$(grep -a -A2 'error trace for the error' $(MODEL_OUT)/$(NAME).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ "$(EXPECT)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -aq 'No error found' $(MODEL_OUT)/$(NAME).log; then \
	    echo "model $(NAME): pass, $$states, $${seconds} s"; \
	  else \
	    echo "model $(NAME): FAIL ($$message), see $(MODEL_OUT)/$(NAME).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -aq 'error(s) found' $(MODEL_OUT)/$(NAME).log; then \
	    echo "model $(NAME): fails as it must ($$message), $${seconds} s"; \
	  else \
	    echo "model $(NAME): FAIL, the checker found no error"; exit 1; \
	  fi; \
	fi
