# ECO revisions on the routed top

.PHONY: eco1 eco2 eco-signoff eco-signoff-eco1 eco-signoff-eco2 eco-checks-eco1 eco-checks-eco2 \
	eco-all eco-power-sources

ECO_THREADS ?= $(TOP_THREADS)
ECO_OPENROAD = openroad -exit -no_splash -threads $(ECO_THREADS)
ECO_START_eco1 := $(BUILD)/kvg_top
ECO_START_eco2 := $(BUILD)/kvg_top-eco1
ECO_SPEF_eco1 := $(BUILD)/signoff/kvg_top/parasitics
ECO_SPEF_eco2 := $(BUILD)/signoff/kvg_top-eco1/parasitics

ECO_ORIGIN := $(BUILD)/kvg_top/1_synth.v

# ECO_DETAILED_ROUTE=0 leaves the changed nets with their global route only (see flow/kvg_top.eco.tcl).
ECO_DETAILED_ROUTE ?= 1

# Stages of one revision: $(1) revision
define eco_revision
ECO_OUT_$(1) := $(BUILD)/kvg_top-$(1)

# The patch is derived on the previous revision's final netlist and proven there before the database
# takes it (flow/eco_derive.sh). The base synthesis names the final netlist's nets between units.
$(BUILD)/kvg_top-$(1)/stamps/patch: $(ECO_START_$(1))/final.v FORCE
	@$(MAKE) --no-print-directory eco-synth REV=$(1)
	$$(call stamp,$(ECO_DERIVE_FILES) $(BUILD)/eco/$(1)/1_synth.v $(ECO_START_$(1))/final.v $(ECO_ORIGIN),hold=$(ECO_HOLD))
$(BUILD)/kvg_top-$(1)/eco.patch: $(BUILD)/kvg_top-$(1)/stamps/patch
	@echo "== kvg_top-$(1) patch"
	@set -o pipefail; ECO_HOLD="$(ECO_HOLD)" flow/eco_derive.sh $(1) $(ECO_START_$(1))/final.v \
	  $(BUILD)/eco/$(1)/1_synth.v $$(@D) $(ECO_ORIGIN) 2>&1 | tee $$(@D)/patch.log

$(BUILD)/kvg_top-$(1)/stamps/eco: $(BUILD)/kvg_top-$(1)/eco.patch $(ECO_START_$(1))/final.odb FORCE
	$$(call stamp,flow/kvg_top.eco.tcl flow/wires.tcl flow/route_retry.tcl $$(TOP_BACKEND_COMMON) $$(TOP_PART_VIEWS) $$< $(ECO_START_$(1))/final.odb,detailed_route=$$(ECO_DETAILED_ROUTE))
$(BUILD)/kvg_top-$(1)/8_eco.odb: $(BUILD)/kvg_top-$(1)/stamps/eco
	@mkdir -p $$(@D)/logs
	@echo "== kvg_top-$(1) eco"
	@mkdir -p $$(@D)/scripts && cp flow/kvg_top.eco.tcl $$(@D)/scripts/kvg_top.eco.tcl
	@set -o pipefail; start=$$$$(date +%s); \
	LEVEL=kvg_top REVISION=$(1) OUT_DIR=$$(@D) START_ODB=$(ECO_START_$(1))/final.odb START_SPEF_DIR=$(ECO_SPEF_$(1)) \
	  PATCH=$$(@D)/eco.patch ECO_DETAILED_ROUTE=$$(ECO_DETAILED_ROUTE) QT_QPA_PLATFORM=offscreen $$(ECO_OPENROAD) \
	  $$(@D)/scripts/kvg_top.eco.tcl 2>&1 | tee $$(@D)/logs/eco.log && \
	echo "eco $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/logs/eco.time

# Setup repair of the paths through the patch, by SLVT swaps on the routed database: extraction in a
# session of its own, then the swaps (flow/kvg_top.eco_timing.tcl)
$(BUILD)/kvg_top-$(1)/stamps/timing: $(BUILD)/kvg_top-$(1)/8_eco.odb FORCE
	$$(call stamp,flow/kvg_top.eco_timing.tcl $$(TOP_BACKEND_COMMON) $$(TOP_PART_VIEWS) $$<)
$(BUILD)/kvg_top-$(1)/8_timing.odb: $(BUILD)/kvg_top-$(1)/stamps/timing
	@echo "== kvg_top-$(1) timing"
	@mkdir -p $$(@D)/scripts && cp flow/kvg_top.eco_timing.tcl $$(@D)/scripts/kvg_top.eco_timing.tcl
	@set -o pipefail; start=$$$$(date +%s); \
	for step in extract swap; do \
	  LEVEL=kvg_top REVISION=$(1) OUT_DIR=$$(@D) ECO_STEP=$$$$step QT_QPA_PLATFORM=offscreen $$(ECO_OPENROAD) \
	    $$(@D)/scripts/kvg_top.eco_timing.tcl 2>&1 | tee $$(@D)/logs/timing_$$$$step.log || exit 1; \
	done; \
	echo "timing $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/logs/timing.time

# Final database, DEF, netlist and GDS of the revision, written by the base's final stage
$(BUILD)/kvg_top-$(1)/final.odb $(BUILD)/kvg_top-$(1)/final.def $(BUILD)/kvg_top-$(1)/final.v \
$(BUILD)/kvg_top-$(1)/final.gds &: $(BUILD)/kvg_top-$(1)/8_timing.odb flow/finish.tcl
	@echo "== kvg_top-$(1) final"
	@set -o pipefail; start=$$$$(date +%s); \
	LEVEL=kvg_top OUT_DIR=$$(@D) ROUTED_ODB=$$< QT_QPA_PLATFORM=offscreen $$(ECO_OPENROAD) flow/finish.tcl 2>&1 \
	  | tee $$(@D)/logs/final.log && \
	echo "final $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/logs/final.time

$(1): $(BUILD)/kvg_top-$(1)/final.odb $(BUILD)/kvg_top-$(1)/final.gds

# Sign-off of the revision into its own folder, with the log beside it
# --record writes its figures to runs/signoff.csv, as the levels' own sign-off does (mk/signoff.mk).
eco-signoff-$(1): $(1)
	@$(MAKE) --no-print-directory eco-rtl REV=$(1)
	@mkdir -p $(BUILD)/signoff
	@echo "== signoff kvg_top-$(1), log in $(BUILD)/signoff/kvg_top-$(1).log"
	@set -o pipefail; start=$$$$(date +%s); status=0; \
	signoff run signoff/kvg_top.$(1).toml -j $$(ECO_THREADS) --record --out $(BUILD)/signoff/kvg_top-$(1) \
	  > $(BUILD)/signoff/kvg_top-$(1).log 2>&1 || status=$$$$?; \
	echo "signoff $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	tail -n 1 $(BUILD)/signoff/kvg_top-$(1).log; \
	exit $$$$status

# The project's own checks on the revision: scan shift, four-state run, flat timing and SLVT share
eco-checks-$(1):
	@failed=""; \
	scripts/scan_shift_sim.sh --top kvg_top --odb $(BUILD)/kvg_top-$(1)/final.odb --odb $$(FINAL_PART_ODB) \
	  --out $$(SCAN_DIR)/kvg_top-$(1)_final --seed $$(SCAN_SEED) --timeout $$(SCAN_TIMEOUT) || failed="$$$$failed scan"; \
	$(MAKE) --no-print-directory xcheck SIM_RTL="$$$$({ ls $(BUILD)/eco/$(1)/rtl/*_pkg.sv; \
	  ls $(BUILD)/eco/$(1)/rtl/*.sv | grep -v '_pkg.sv$$$$'; } | tr '\n' ' ')" XCHECK_DIR=$(BUILD)/xcheck/$(1) || failed="$$$$failed xcheck"; \
	$(MAKE) --no-print-directory flat-timing FLAT_FROM=signoff TOP_SIGNOFF=$(BUILD)/signoff/kvg_top-$(1) \
	  OWN=$(BUILD)/own_checks/kvg_top-$(1) || failed="$$$$failed flat-timing"; \
	$(MAKE) --no-print-directory vt-share VT_PART_ODB=$$(FINAL_PART_ODB) VT_TOP_ODB=$(BUILD)/kvg_top-$(1)/final.odb \
	  OWN=$(BUILD)/own_checks/kvg_top-$(1) || failed="$$$$failed vt-share"; \
	echo "kvg_top-$(1) own checks failed:$$$${failed:- none}"; \
	[ -z "$$$$failed" ]
endef

$(eval $(call eco_revision,eco1))
$(eval $(call eco_revision,eco2))

# Both revisions and their sign-off, in order, going on past a failure
eco-signoff:
	@failed=""; \
	for rev in eco1 eco2; do \
	  $(MAKE) --no-print-directory eco-signoff-$$rev || failed="$$failed signoff-$$rev"; \
	  $(MAKE) --no-print-directory eco-checks-$$rev || failed="$$failed checks-$$rev"; \
	done; \
	echo "eco sign-off failed:$${failed:- none}"; \
	[ -z "$$failed" ]

eco-all: eco1 eco2 eco-signoff

# Copy the top's bump feed points into each revision's configuration, in place of the table there
eco-power-sources:
	@for rev in eco1 eco2; do \
	  sed -i '/^# Bump feed points of the top/,$$d' signoff/kvg_top.$$rev.toml; \
	  sed -n '/^# Bump feed points of the top/,$$p' signoff/kvg_top.toml \
	    | sed "s/^# Copied here by 'make top-power-sources'.*/# Copied here from signoff\/kvg_top.toml by 'make eco-power-sources'/" \
	    >> signoff/kvg_top.$$rev.toml; \
	  signoff validate signoff/kvg_top.$$rev.toml; \
	done
