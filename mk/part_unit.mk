# Gather partition unit test, lint and cell count

PART_BUILD := $(BUILD)/part
PART_RTL := rtl/kvg_part.sv rtl/kvg_part_req_queue.sv rtl/kvg_part_scheduler.sv rtl/kvg_part_fill.sv \
  rtl/kvg_part_crossbar.sv rtl/kvg_part_skid.sv rtl/kvg_sram_256x128.sv rtl/kvg_clock_gate.sv
PART_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
PART_TB := tests/part/kvg_part_tb.sv
PART_SEEDS ?= 1 2 3
PART_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: test-part test-part-verilator lint-part part-cells

test-part:
	@mkdir -p $(PART_BUILD)
	iverilog -g2012 -o $(PART_BUILD)/part.vvp -s kvg_part_tb $(PART_TB) $(PART_RTL) $(PART_MODELS)
	@for seed in $(PART_SEEDS); do \
	  echo "test-part: seed $$seed"; \
	  set -o pipefail; \
	  vvp -n $(PART_BUILD)/part.vvp +seed=$$seed | tee $(PART_BUILD)/part_$$seed.log || exit 1; \
	  grep -qx PASS $(PART_BUILD)/part_$$seed.log || exit 1; \
	done

# Verilator splits fork bodies into functions that lose their join state, so splitting is off
test-part-verilator:
	@mkdir -p $(PART_BUILD)/verilator
	verilator --binary --timing -j 2 --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(PART_BUILD)/verilator --top-module kvg_part_tb $(PART_TB) $(PART_RTL) $(PART_MODELS)
	set -o pipefail; $(PART_BUILD)/verilator/Vkvg_part_tb +seed=1 | tee $(PART_BUILD)/part_verilator.log
	grep -qx PASS $(PART_BUILD)/part_verilator.log

lint-part:
	verilator --lint-only -Wall --top-module kvg_part tests/part/lint.vlt $(PART_RTL) $(PART_MODELS)
	verilator --lint-only -Wall --top-module kvg_sram_2048x39 rtl/kvg_sram_2048x39.sv tb/models/fakeram7_2048x39.v
	verilator --lint-only -Wall --top-module kvg_sram_64x28 rtl/kvg_sram_64x28.sv tb/models/fakeram7_64x28.v
	verilator --lint-only -Wall --top-module fakeram_256x128 tb/models/fakeram_256x128.v
	verilator --lint-only -Wall --top-module ICGx1_ASAP7_75t_R tb/models/ICGx1_ASAP7_75t_R.v

# Generic cell count, kit cells and macros kept as black boxes
part-cells:
	@mkdir -p $(PART_BUILD)
	yosys -q -l $(PART_BUILD)/cells.log \
	  -p "read_liberty -lib $(PART_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
	  -p "read_liberty -lib $(PART_LIB)/fakeram_256x128.lib" \
	  -p "read_slang $(PART_RTL) --top kvg_part" \
	  -p "synth -flatten -top kvg_part" \
	  -p "tee -o $(PART_BUILD)/cells.txt stat"
	grep -E "cells$$" $(PART_BUILD)/cells.txt
