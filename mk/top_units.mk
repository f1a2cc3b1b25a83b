# Unit tests of the top level's own units

TOP_UNITS_RUN := tests/top_units/run_unit.sh
TOP_UNITS_GATE := rtl/kvg_pkg.sv rtl/kvg_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v
TOP_UNITS_SRAM := rtl/kvg_sram_2048x39.sv rtl/kvg_sram_64x28.sv tb/models/fakeram7_2048x39.v tb/models/fakeram7_64x28.v
TOP_UNITS_LINT_UNITS := kvg_dedup_window kvg_intake kvg_translate kvg_park kvg_slot_manager kvg_distributor \
                        kvg_fill_port kvg_fetch_port kvg_config kvg_reset_pipe kvg_top
TOP_UNITS_RTL := rtl/kvg_pkg.sv $(filter-out rtl/kvg_pkg.sv rtl/kvg_part%.sv rtl/kvg_sram_256x128.sv,$(sort $(wildcard rtl/kvg_*.sv)))
TOP_UNITS_PART_RTL := rtl/kvg_part.sv $(sort $(wildcard rtl/kvg_part_*.sv)) rtl/kvg_sram_256x128.sv
TOP_UNITS_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: top_units top_units_lint top_units_build top_units_mutants \
        top_units_window top_units_window8 top_units_window32 top_units_intake top_units_intake_equiv \
        top_units_intake_equiv_faults top_units_fetch \
        top_units_distributor top_units_fill top_units_config top_units_translate

top_units: top_units_lint top_units_window top_units_window8 top_units_window32 top_units_intake \
           top_units_intake_equiv top_units_intake_equiv_faults top_units_fetch top_units_distributor \
           top_units_fill top_units_config top_units_translate top_units_build

top_units_window:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) window window_tb "DEPTH=16 CYCLES=800 SEED=1" \
	  $(TOP_UNITS_GATE) rtl/kvg_dedup_window.sv tests/top_units/window_tb.sv

top_units_window8:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) window8 window_tb "DEPTH=8 CYCLES=1500 SEED=2" \
	  $(TOP_UNITS_GATE) rtl/kvg_dedup_window.sv tests/top_units/window_tb.sv

top_units_window32:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) window32 window_tb "DEPTH=32 CYCLES=200 SEED=3" \
	  $(TOP_UNITS_GATE) rtl/kvg_dedup_window.sv tests/top_units/window_tb.sv

top_units_intake:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) intake intake_tb "" \
	  $(TOP_UNITS_GATE) rtl/kvg_intake.sv tests/top_units/intake_tb.sv

# The intake equal at its ports to its copy before the head register, by k-induction
top_units_intake_equiv:
	BUILD=$(BUILD) tests/top_units/intake_equiv.sh

# The same proof must fail on each seeded fault of the intake
top_units_intake_equiv_faults:
	BUILD=$(BUILD) tests/top_units/intake_equiv.sh faults

top_units_fetch:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) fetch fetch_tb "" \
	  $(TOP_UNITS_GATE) rtl/kvg_fetch_port.sv tests/top_units/fetch_tb.sv

top_units_distributor:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) distributor distributor_tb "" \
	  rtl/kvg_pkg.sv rtl/kvg_distributor.sv tests/top_units/distributor_tb.sv

top_units_fill:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) fill fill_tb "" \
	  $(TOP_UNITS_GATE) rtl/kvg_fill_port.sv tests/top_units/fill_tb.sv

top_units_config:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) config config_tb "" \
	  rtl/kvg_pkg.sv $(TOP_UNITS_SRAM) rtl/kvg_config.sv tests/top_units/config_tb.sv

top_units_translate:
	BUILD=$(BUILD) $(TOP_UNITS_RUN) translate translate_tb "" \
	  $(TOP_UNITS_GATE) $(TOP_UNITS_SRAM) rtl/kvg_translate.sv rtl/kvg_park.sv rtl/kvg_slot_manager.sv \
	  rtl/kvg_distributor.sv rtl/kvg_fetch_port.sv tests/top_units/translate_tb.sv

# Lint every unit on its own and the whole top with Verilator -Wall
top_units_lint:
	@mkdir -p $(BUILD)/top_units/lint
	@for unit in $(TOP_UNITS_LINT_UNITS); do \
	  echo "top_units: lint $$unit"; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit tests/top_units/lint.vlt $(TOP_UNITS_RTL) $(TOP_UNITS_PART_RTL) $(TOP_UNITS_MODELS) \
	    > $(BUILD)/top_units/lint/$$unit.log 2>&1 || { cat $(BUILD)/top_units/lint/$$unit.log; exit 1; }; \
	done
	@echo "top_units: lint passed"

# Build kvg_top at full size with Verilator and Icarus
top_units_build:
	@mkdir -p $(BUILD)/top_units/build
	@echo "top_units: verilator build of kvg_top"
	@verilator --lint-only -Wall --top-module kvg_top tests/top_units/lint.vlt $(TOP_UNITS_RTL) $(TOP_UNITS_PART_RTL) $(TOP_UNITS_MODELS) \
	  > $(BUILD)/top_units/build/verilator.log 2>&1 || { cat $(BUILD)/top_units/build/verilator.log; exit 1; }
	@verilator --cc --build -j 2 -Wno-fatal --top-module kvg_top --Mdir $(BUILD)/top_units/build/obj \
	  $(TOP_UNITS_RTL) $(TOP_UNITS_PART_RTL) $(TOP_UNITS_MODELS) >> $(BUILD)/top_units/build/verilator.log 2>&1 \
	  || { tail -30 $(BUILD)/top_units/build/verilator.log; exit 1; }
	@echo "top_units: icarus build of kvg_top"
	@iverilog -g2012 -s kvg_top -o $(BUILD)/top_units/build/kvg_top.vvp $(TOP_UNITS_RTL) $(TOP_UNITS_PART_RTL) $(TOP_UNITS_MODELS) \
	  > $(BUILD)/top_units/build/icarus.log 2>&1 || { cat $(BUILD)/top_units/build/icarus.log; exit 1; }
	@echo "top_units: kvg_top builds with both simulators"

# Each unit test must fail on a copy of its unit with one seeded fault
top_units_mutants:
	BUILD=$(BUILD) tests/top_units/mutants.sh
