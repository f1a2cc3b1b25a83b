# Physical flow through placement

.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow part top \
	part-synth part-floorplan part-scan part-gpl part-place part-abstract part-views part-check \
	top-synth top-floorplan top-scan top-gpl top-place top-check part-image top-image

PART_RTL ?= rtl/kvg_part.sv $(sort $(wildcard rtl/kvg_part_*.sv)) rtl/kvg_sram_256x128.sv rtl/kvg_clock_gate.sv
TOP_RTL ?= $(filter-out $(PART_RTL),$(sort $(wildcard rtl/kvg_*.sv))) rtl/kvg_clock_gate.sv
FLOW_COMMON := flow/platform.tcl flow/report.tcl
TOOL_VERSIONS = $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)
PART := $(BUILD)/kvg_part
TOP := $(BUILD)/kvg_top
TOP_SRAM_LEF := $(BUILD)/sram_views/fakeram7_2048x39.lef
PART_VIEWS := $(PART)/views/kvg_part.lef $(PART)/views/kvg_part_ss.lib $(PART)/views/kvg_part_tt.lib $(PART)/views/kvg_part_ff.lib

# The partition runs at a thread count of its own, whatever THREADS is, so that its results repeat exactly.
PART_THREADS := 4
THREADS_kvg_part = $(PART_THREADS)
THREADS_kvg_top = $(THREADS)

# Stamp a stage with a hash of its inputs' contents, and touch the stamp only when the hash changes.
# $(1) input files, $(2) settings that are not files, $(3) thread count when it is not THREADS
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2) threads=$(or $(3),$(THREADS)) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run one stage of a level, logging to its logs folder and timing it.
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(2)"
	@set -o pipefail; start=$$(date +%s); \
	LEVEL=$(1) STAGE=$(2) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/logs/$(2).time
endef

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
PART_OPENROAD = openroad -exit -no_splash -threads $(PART_THREADS)
OPENROAD_kvg_part = $(PART_OPENROAD)
OPENROAD_kvg_top = $(OPENROAD)
RTL_kvg_part = $(PART_RTL)
RTL_kvg_top = $(TOP_RTL)

# Stages of one level: $(1) level, $(2) extra inputs from the floorplan on, $(3) extra inputs of global placement
define level_stages
$(BUILD)/$(1)/stamps/synth: $(2) FORCE
	$$(call stamp,flow/synth.tcl flow/platform.tcl flow/$(1).cfg.tcl $$(RTL_$(1)) $(2),$$(RTL_$(1)),$$(THREADS_$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call run_stage,$(1),synth,yosys -c flow/synth.tcl)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v $(2) FORCE
	$$(call stamp,flow/floorplan.tcl flow/$(1).floorplan.tcl flow/pdn.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc flow/platform.tcl $(BUILD)/$(1)/1_synth.v $(2),,$$(THREADS_$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,$$(OPENROAD_$(1)) flow/floorplan.tcl)

$(BUILD)/$(1)/stamps/scan: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,flow/scan.tcl flow/$(1).cfg.tcl flow/platform.tcl $(BUILD)/$(1)/2_floorplan.odb,,$$(THREADS_$(1)))
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/stamps/scan
	$$(call run_stage,$(1),scan,$$(OPENROAD_$(1)) flow/scan.tcl)

$(BUILD)/$(1)/stamps/gpl: $(BUILD)/$(1)/3_scan.odb FORCE
	$$(call stamp,flow/place.tcl flow/stitch.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc $(FLOW_COMMON) $(BUILD)/$(1)/3_scan.odb $(2) $(3),,$$(THREADS_$(1)))
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/gpl
	$$(call run_stage,$(1),gpl,$$(OPENROAD_$(1)) flow/place.tcl)

$(BUILD)/$(1)/stamps/repair: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,flow/repair.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc $(FLOW_COMMON) $(BUILD)/$(1)/4_place.odb $(2),,$$(THREADS_$(1)))
$(BUILD)/$(1)/5_repair.odb: $(BUILD)/$(1)/stamps/repair
	$$(call run_stage,$(1),repair,$$(OPENROAD_$(1)) flow/repair.tcl)
endef

$(eval $(call level_stages,kvg_part,,))
$(eval $(call level_stages,kvg_top,$(PART_VIEWS) $(TOP_SRAM_LEF) $(wildcard flow/kvg_top.pdn.tcl),flow/spares.tcl $(wildcard flow/kvg_top.channels.tcl)))

# The block table's abstract with its signal pins on M5, since it lies along the strip (R90)
$(TOP_SRAM_LEF): scripts/repin_sram_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
	@mkdir -p $(@D)
	python3 $^ $@ M4 M5

# Partition views from the routed database: the LEF, the extracted wires, and a timing view for each
# corner, each written in a session of its own
$(PART)/stamps/abstract: $(PART)/final.odb FORCE
	$(call stamp,flow/abstract.tcl flow/kvg_part.cfg.tcl constraints/kvg_part.func.sdc flow/platform.tcl $(PART)/final.odb,,$(PART_THREADS))
$(PART)/views/kvg_part.lef: $(PART)/stamps/abstract
	$(call run_stage,kvg_part,abstract_lef,VIEW=lef $(PART_OPENROAD) flow/abstract.tcl)
$(PART)/views/kvg_part.spef: $(PART)/stamps/abstract
	$(call run_stage,kvg_part,abstract_spef,VIEW=spef $(PART_OPENROAD) flow/abstract.tcl)
$(PART)/views/kvg_part_%.lib: $(PART)/views/kvg_part.spef
	$(call run_stage,kvg_part,abstract_$*,VIEW=$* $(PART_OPENROAD) flow/abstract.tcl)

# Constraint, supply, floorplan and scan checks of a placed level
define check_level
	@mkdir -p $(BUILD)/$(1)/logs
	@for mode in func shift; do \
	  set -o pipefail; LEVEL=$(1) MODE=$$mode ODB=$(2) OUT_DIR=$(BUILD)/$(1) openroad -exit -no_splash flow/ci_checks.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/logs/ci_checks_$$mode.log || exit 1; \
	done
	@set -o pipefail; LEVEL=$(1) ODB=$(2) OUT_DIR=$(BUILD)/$(1) openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/check_floorplan.log
endef

part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-scan: $(PART)/3_scan.odb
part-gpl: $(PART)/4_place.odb
part-place: $(PART)/5_repair.odb
part-abstract: $(PART_VIEWS)
part-views: $(PART_VIEWS) $(PART)/views/kvg_part.spef $(PART)/final.v
part-check: $(PART)/5_repair.odb
	$(call check_level,kvg_part,$(PART)/5_repair.odb)
part: part-place

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-gpl: $(TOP)/4_place.odb
top-place: $(TOP)/5_repair.odb
top-check: $(TOP)/5_repair.odb
	$(call check_level,kvg_top,$(TOP)/5_repair.odb)
top: top-place

# CI: the partition through global placement, held to its constraints, macros, supplies and floorplan targets
ci-flow: $(PART)/4_place.odb
	$(call check_level,kvg_part,$(PART)/4_place.odb)

# Layout pictures of the placed levels, written by KLayout
runs/kvg_part.png: $(PART)/5_repair.odb flow/image.py flow/write_def.tcl
	ODB=$< DEF=$(PART)/5_repair.def openroad -exit -no_splash flow/write_def.tcl
	DEF=$(PART)/5_repair.def PNG=$@ MACROS="fakeram_256x128" klayout -b -r flow/image.py
runs/kvg_top.png: $(TOP)/5_repair.odb flow/image.py flow/write_def.tcl
	ODB=$< DEF=$(TOP)/5_repair.def openroad -exit -no_splash flow/write_def.tcl
	DEF=$(TOP)/5_repair.def PNG=$@ MACROS="fakeram7_2048x39 fakeram7_64x28" BLOCK_LEFS=$(PART)/views/kvg_part.lef \
	  WIDTH=1600 HEIGHT=260 klayout -b -r flow/image.py
part-image: runs/kvg_part.png
top-image: runs/kvg_top.png
