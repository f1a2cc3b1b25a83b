# Testbench runs

SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 2
SIM_TIMEOUT ?= 120

SIM_RTL_PKG := $(sort $(wildcard rtl/*_pkg.sv))
SIM_RTL := $(SIM_RTL_PKG) $(filter-out $(SIM_RTL_PKG),$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
SIM_TB := model/kvg_ref_pkg.sv tb/kvg_tb_pkg.sv tb/kvg_tb.sv
SIM_INC := tb/kvg_tb_env.svh tb/kvg_tb_runs.svh

# Runs as test:seed; each run gets +test=TEST +seed=SEED +period_ns=0.943
SIM_RUNS := workload:1 duplicates:2 miss:3 reuse:4 config:5 backpressure:6 fill_errors:7 reset:8 \
            latency:9 invalid:10 random:11 random:12

SIM_BIN := $(SIM_DIR)/obj/Vkvg_tb

# Registers start at zero, as in sign-off's RTL runs. SIM_ARGS=+verilator+rand+reset+2 starts them at
# random, which also needs a build without assertions (SIM_FLAGS=--no-assert).
SIM_ARGS ?=
SIM_FLAGS ?=

.PHONY: sim sim-build xcheck

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_TB) $(SIM_INC)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique $(SIM_FLAGS) --top-module kvg_tb -Itb \
	  --Mdir $(SIM_DIR)/obj -o Vkvg_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# Run every entry; a run passes only when its last line before the simulator's own report is BENCH PASS
sim: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@passed=0; failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/logs/$$test-$$seed.log; \
	  start=$$(date +%s%N); \
	  timeout $(SIM_TIMEOUT) $(SIM_BIN) +verilator+seed+1 $(SIM_ARGS) +test=$$test +seed=$$seed \
	    +period_ns=0.943 > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + milliseconds)); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | grep -v -e '^FIGURE' -e '^ *$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-14s seed %-3s %-4s %6d ms  %s\n' $$test $$seed $$verdict $$milliseconds \
	    "$$(grep -m 2 '^FIGURE row\|^FIGURE lat' $$log | tr '\n' ' ')"; \
	  if [ $$verdict = FAIL ]; then grep -m 5 -e '^ERROR' -e '%Error' $$log | sed 's/^/    /'; fi; \
	done; \
	echo "all runs took $$total ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state run on Icarus; XCHECK_ARGS=+force_x=300 forces an unknown fetch_valid to see the check fail
XCHECK_DIR := $(BUILD)/xcheck

xcheck: $(SIM_RTL) $(SIM_MODELS) tests/xcheck/kvg_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/kvg_xcheck -s kvg_xcheck_tb tests/xcheck/kvg_xcheck_tb.sv \
	  $(SIM_RTL) $(SIM_MODELS) > $(XCHECK_DIR)/build.log 2>&1 || { tail -30 $(XCHECK_DIR)/build.log; exit 1; }
	set -o pipefail; timeout 300 vvp -n $(XCHECK_DIR)/kvg_xcheck $(XCHECK_ARGS) | tee $(XCHECK_DIR)/run.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/run.log && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/run.log
