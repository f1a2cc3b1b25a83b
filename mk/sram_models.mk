# SRAM simulation model test

SRAM_MODELS_BUILD := $(BUILD)/sram_models
SRAM_MODELS_TEST := tests/sram_models/sram_model_check.sv tests/sram_models/sram_models_tb.sv
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_2048x39.v tb/models/fakeram7_64x28.v
SRAM_MODELS_KIT := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

.PHONY: test-sram-models test-sram-models-kit

test-sram-models:
	@mkdir -p $(SRAM_MODELS_BUILD)
	@echo "sram models: project models"
	iverilog -g2012 -o $(SRAM_MODELS_BUILD)/models.vvp -s sram_models_tb $(SRAM_MODELS_TEST) $(SRAM_MODELS)
	set -o pipefail; vvp -n $(SRAM_MODELS_BUILD)/models.vvp | tee $(SRAM_MODELS_BUILD)/models.log
	grep -qx PASS $(SRAM_MODELS_BUILD)/models.log

# Run the test on the kit's own 256x128 model, which ORs a write into the old word.
# This target is expected to fail. The specify block is stripped from a build copy
# because Icarus cannot parse its edge-sensitive path.
test-sram-models-kit:
	@mkdir -p $(SRAM_MODELS_BUILD)
	@test -f $(SRAM_MODELS_KIT) || { echo "sram models: missing $(SRAM_MODELS_KIT)"; exit 1; }
	@echo "sram models: kit model of fakeram_256x128, expected to fail"
	sed '/^ *specify/,/^ *endspecify/d' $(SRAM_MODELS_KIT) > $(SRAM_MODELS_BUILD)/kit_fakeram_256x128.v
	iverilog -g2012 -o $(SRAM_MODELS_BUILD)/kit.vvp -s sram_models_tb $(SRAM_MODELS_TEST) \
	  $(SRAM_MODELS_BUILD)/kit_fakeram_256x128.v tb/models/fakeram7_2048x39.v tb/models/fakeram7_64x28.v
	set -o pipefail; vvp -n $(SRAM_MODELS_BUILD)/kit.vvp | tee $(SRAM_MODELS_BUILD)/kit.log
	grep -qx PASS $(SRAM_MODELS_BUILD)/kit.log
