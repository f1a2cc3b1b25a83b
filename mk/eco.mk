# ECO revisions

REV ?= eco1
ECO_REVISIONS := base eco1 eco2
ECO_CHAIN_base :=
ECO_CHAIN_eco1 := eco1
ECO_CHAIN_eco2 := eco1 eco2
ECO_CHAIN = $(ECO_CHAIN_$(REV))
ECO_DIR = $(BUILD)/eco/$(REV)
ECO_SMOKE_DIR = $(BUILD)/eco/$(REV)_smoke
ECO_SOURCES := rtl tb model
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f)
ECO_PATCHES = $(wildcard $(foreach rev,$(ECO_CHAIN),eco/$(rev)/rtl.patch eco/$(rev)/tb.patch))
ECO_RTL_PATCHES = $(wildcard $(foreach rev,$(ECO_CHAIN),eco/$(rev)/rtl.patch))
ECO_RUNS = $(foreach rev,$(ECO_CHAIN),$(if $(wildcard eco/$(rev)/runs),$(shell cat eco/$(rev)/runs)))
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(TOP_RTL))

.PHONY: eco-rtl eco-sim eco-smoke eco-synth eco-cells eco-check-rev eco-patch

eco-check-rev:
	@test -n "$(filter $(REV),$(ECO_REVISIONS))" || { echo "eco: unknown revision '$(REV)', use one of $(ECO_REVISIONS)"; exit 1; }

# Copy the sources into $(1) and apply the patches $(2) in order. A hunk that does not apply exactly
# stops the copy.
define eco_copy
	@rm -rf $(1)/rtl $(1)/tb $(1)/model $@
	@mkdir -p $(1)
	@cp -r $(ECO_SOURCES) $(1)/
	@for file in $(2); do \
	  echo "eco $(REV): applying $$file"; \
	  patch -p1 -F0 -N --batch --no-backup-if-mismatch -r - -s -d $(1) < $$file \
	    || { echo "eco $(REV): $$file does not apply"; exit 1; }; \
	done
	@touch $@
endef

# Each revision of the chain in turn, its RTL patch before its bench patch
$(ECO_DIR)/applied: $(ECO_PATCHES) $(ECO_SOURCE_FILES) | eco-check-rev
	$(call eco_copy,$(ECO_DIR),$(ECO_PATCHES))

# The RTL patches alone, with the reference model told the revision's IDENT and that PENDING_SEEN is set
# by design, so that the base testbench can judge the rest of the patched RTL
$(ECO_SMOKE_DIR)/applied: $(ECO_RTL_PATCHES) eco/smoke.patch $(ECO_SOURCE_FILES) | eco-check-rev
	$(call eco_copy,$(ECO_SMOKE_DIR),$(ECO_RTL_PATCHES) eco/smoke.patch)

eco-rtl: $(ECO_DIR)/applied

# The testbench on the patched copy, with the rules of make sim run from inside the copy
eco-sim: $(ECO_DIR)/applied $(wildcard eco/*/runs)
	@echo "eco $(REV): runs $(SIM_RUNS) $(ECO_RUNS)"
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f $(CURDIR)/mk/sim.mk sim SHELL=$(SHELL) BUILD=. \
	  SIM_RUNS="$(SIM_RUNS) $(ECO_RUNS)"

# The base runs on the smoke copy
eco-smoke: $(ECO_SMOKE_DIR)/applied
	$(MAKE) --no-print-directory -C $(ECO_SMOKE_DIR) -f $(CURDIR)/mk/sim.mk sim SHELL=$(SHELL) BUILD=.

# The top's synthesis of the patched RTL with the flow's own script. The script finds the partition's
# views beside its output folder, and the partition is the same in every revision.
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/applied flow/synth.tcl flow/platform.tcl flow/kvg_top.cfg.tcl
	@test -f $(PART)/views/kvg_part_ss.lib || { echo "eco $(REV): $(PART)/views/kvg_part_ss.lib is missing, run make part-abstract"; exit 1; }
	@ln -sfn ../kvg_part $(BUILD)/eco/kvg_part
	@echo "== eco $(REV) synth"
	@set -o pipefail; start=$$(date +%s); \
	LEVEL=kvg_top OUT_DIR=$(ECO_DIR) RTL_FILES="$(ECO_TOP_RTL)" yosys -c flow/synth.tcl > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/synth.time

eco-synth: $(ECO_DIR)/1_synth.v

# Cells of each unit against the base synthesis of the flow, and against the revision it builds on
eco-cells: $(ECO_DIR)/1_synth.v
	@test -f $(TOP)/1_synth.v || { echo "eco $(REV): $(TOP)/1_synth.v is missing, run make top-synth"; exit 1; }
	@echo "eco $(REV) against $(TOP)/1_synth.v"
	@python3 eco/cell_delta.py $(TOP)/1_synth.v $(ECO_DIR)/1_synth.v
	@previous=$(word $(words $(ECO_CHAIN)),base $(ECO_CHAIN)); \
	if [ $$previous != base ]; then \
	  test -f $(BUILD)/eco/$$previous/1_synth.v || { echo "eco $(REV): run make eco-synth REV=$$previous"; exit 1; }; \
	  echo "eco $(REV) against $(BUILD)/eco/$$previous/1_synth.v"; \
	  python3 eco/cell_delta.py $(BUILD)/eco/$$previous/1_synth.v $(ECO_DIR)/1_synth.v; \
	fi

# The revision's patch derived on the previous revision's netlist (the base synthesis for eco1) and proven
# equal to the revision's synthesis, with no database needed. The base's final netlist adds scan, buffers
# and the tree, which the patch script and the proof take through in the same way.
# The sequential run that pairs renamed registers holds fill_op[1] low, so that no eviction or release
# starts there and the registers that a revision leaves alone go through the same states in both netlists.
ECO_HOLD := fill_op[1]=0
ECO_DERIVE_FILES := flow/eco_derive.sh flow/eco_patch.py flow/eco_netlist.py flow/eco_equiv.tcl flow/eco_json.tcl \
	flow/platform.tcl flow/kvg_top.cfg.tcl
ECO_NETLIST_BASE_eco1 := $(BUILD)/kvg_top/1_synth.v
ECO_NETLIST_BASE_eco2 := $(BUILD)/eco/eco1_netlist/patched.json

define eco_netlist_patch
$(BUILD)/eco/$(1)_netlist/stamps/patch: $(ECO_NETLIST_BASE_$(1)) FORCE
	@$(MAKE) --no-print-directory eco-synth REV=$(1)
	$$(call stamp,$(ECO_DERIVE_FILES) $(ECO_NETLIST_BASE_$(1)) $(BUILD)/eco/$(1)/1_synth.v,hold=$(ECO_HOLD))
$(BUILD)/eco/$(1)_netlist/eco.patch $(BUILD)/eco/$(1)_netlist/patched.json &: $(BUILD)/eco/$(1)_netlist/stamps/patch
	@echo "== eco $(1) patch on the netlist"
	@ln -sfn ../kvg_part $(BUILD)/eco/kvg_part
	@set -o pipefail; ECO_HOLD="$(ECO_HOLD)" flow/eco_derive.sh $(1) $(ECO_NETLIST_BASE_$(1)) \
	  $(BUILD)/eco/$(1)/1_synth.v $$(@D) 2>&1 | tee $$(@D)/derive.log
endef

$(eval $(call eco_netlist_patch,eco1))
$(eval $(call eco_netlist_patch,eco2))

eco-patch: $(BUILD)/eco/$(REV)_netlist/eco.patch
