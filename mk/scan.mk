# Scan shift simulation

SCAN_DIR := $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800

.PHONY: scan-sim-part scan-sim-top scan-sim-faults scan-sim-part-final scan-sim-top-final

# ODB is the level's database, PART_ODB the partition's under the top. Point them at the routed ones when those exist.
scan-sim-part: ODB = $(BUILD)/kvg_part/5_repair.odb
scan-sim-part:
	scripts/scan_shift_sim.sh --top kvg_part --odb $(ODB) --out $(SCAN_DIR)/kvg_part --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)

scan-sim-top: ODB = $(BUILD)/kvg_top/5_repair.odb
scan-sim-top: PART_ODB = $(BUILD)/kvg_part/5_repair.odb
scan-sim-top:
	scripts/scan_shift_sim.sh --top kvg_top --odb $(ODB) --odb $(PART_ODB) --out $(SCAN_DIR)/kvg_top --seed $(SCAN_SEED) \
	  --timeout $(SCAN_TIMEOUT)

# The same runs on the routed databases, into folders of their own
FINAL_PART_ODB ?= $(BUILD)/kvg_part/final.odb
FINAL_TOP_ODB ?= $(BUILD)/kvg_top/final.odb

scan-sim-part-final:
	scripts/scan_shift_sim.sh --top kvg_part --odb $(FINAL_PART_ODB) --out $(SCAN_DIR)/kvg_part_final --seed $(SCAN_SEED) \
	  --timeout $(SCAN_TIMEOUT)

scan-sim-top-final:
	scripts/scan_shift_sim.sh --top kvg_top --odb $(FINAL_TOP_ODB) --odb $(FINAL_PART_ODB) --out $(SCAN_DIR)/kvg_top_final \
	  --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)

# Each fault injected into the partition's netlist must fail the run, and an added inverter must pass
scan-sim-faults: ODB = $(BUILD)/kvg_part/5_repair.odb
scan-sim-faults:
	tests/scan/scan_faults.sh $(ODB) $(SCAN_DIR)/faults
