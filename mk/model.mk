# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_RUN := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) model/murphi/run_model.sh
MODEL_MESSAGES := model/murphi/kvg_messages.m
MODEL_PIPELINE := model/murphi/kvg_pipeline.m

.PHONY: model model-eco model-faults model-tools

# Install the model checker from the distribution's packages
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# Check both models with the rules of the interface
model: model-tools
	@$(MODEL_RUN) messages_reset $(MODEL_MESSAGES) $(MODEL_DIR) pass ECO=0 RESET_BUDGET=1 CONFIG_BUDGET=0
	@$(MODEL_RUN) messages_config $(MODEL_MESSAGES) $(MODEL_DIR) pass ECO=0 RESET_BUDGET=0 CONFIG_BUDGET=2
	@$(MODEL_RUN) messages_reset_config $(MODEL_MESSAGES) $(MODEL_DIR) pass \
	  ECO=0 RESET_BUDGET=1 CONFIG_BUDGET=1 INTAKE_DEPTH=1 CHECK_LIVENESS=0
	@$(MAKE) --no-print-directory model-eco
	@$(MODEL_RUN) pipeline $(MODEL_PIPELINE) $(MODEL_DIR) pass WRITE_BUDGET=0
	@$(MODEL_RUN) pipeline_config $(MODEL_PIPELINE) $(MODEL_DIR) pass WRITE_BUDGET=1 CHECK_LIVENESS=0
	@echo "MODEL all runs passed"

# The messages model with eviction, as in revision eco2
model-eco: model-tools
	@$(MODEL_RUN) messages_eco_config $(MODEL_MESSAGES) $(MODEL_DIR) pass ECO=1 RESET_BUDGET=0 CONFIG_BUDGET=1
	@$(MODEL_RUN) messages_eco_reset $(MODEL_MESSAGES) $(MODEL_DIR) pass \
	  ECO=1 RESET_BUDGET=1 CONFIG_BUDGET=0 PARK_DEPTH=1

# Break one rule at a time; each run must find its error
model-faults: model-tools
	@$(MODEL_RUN) fault_reset_ready $(MODEL_MESSAGES) $(MODEL_DIR) \
	  "row gathered before every beat of its fill was written" FAULT=1 ECO=0 RESET_BUDGET=1 CONFIG_BUDGET=0
	@$(MODEL_RUN) fault_ack_waits_stalled $(MODEL_MESSAGES) $(MODEL_DIR) \
	  "liveness property" FAULT=2 ECO=1 RESET_BUDGET=0 CONFIG_BUDGET=0
	@$(MODEL_RUN) fault_release_keeps_owner $(MODEL_MESSAGES) $(MODEL_DIR) \
	  "row gathered with data of another page" FAULT=3 ECO=1 RESET_BUDGET=0 CONFIG_BUDGET=0
	@$(MODEL_RUN) fault_allocate_evicting $(MODEL_MESSAGES) $(MODEL_DIR) \
	  "fill beat written to a slot that is not filling" FAULT=4 ECO=1 RESET_BUDGET=0 CONFIG_BUDGET=0
	@$(MODEL_RUN) fault_late_stray $(MODEL_MESSAGES) $(MODEL_DIR) \
	  "row gathered" FAULT=5 ECO=0 RESET_BUDGET=1 CONFIG_BUDGET=0
	@$(MODEL_RUN) fault_drop_evicted_fill $(MODEL_MESSAGES) $(MODEL_DIR) \
	  "liveness property" FAULT=6 ECO=1 RESET_BUDGET=0 CONFIG_BUDGET=0
	@$(MODEL_RUN) fault_count_from_read $(MODEL_PIPELINE) $(MODEL_DIR) \
	  "liveness property" FAULT=1 WRITE_BUDGET=0 BEAT_COUNT=1
	@$(MODEL_RUN) fault_release_on_change $(MODEL_PIPELINE) $(MODEL_DIR) \
	  "liveness property" FAULT=2 WRITE_BUDGET=0 BEAT_COUNT=1
	@$(MODEL_RUN) fault_no_replay $(MODEL_PIPELINE) $(MODEL_DIR) \
	  "second fetch of a page" FAULT=3 WRITE_BUDGET=0
	@$(MODEL_RUN) fault_park_check_at_issue $(MODEL_PIPELINE) $(MODEL_DIR) \
	  "parking buffer overflow" FAULT=4 WRITE_BUDGET=0
	@echo "MODEL every broken rule was found"
