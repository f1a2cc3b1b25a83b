# Own checks across the levels

.PHONY: flat-timing clock-report vt-share own-checks

OWN := $(BUILD)/own_checks
OWN_STA := sta -no_splash -threads 4 -exit
OWN_OPENROAD := openroad -exit -no_splash -threads 4
OWN_CORNERS := SS FF

# Sign-off's output of each level: layout/final.v and parasitics/CORNER.spef
PART_SIGNOFF ?= $(BUILD)/signoff/kvg_part
TOP_SIGNOFF ?= $(BUILD)/signoff/kvg_top

# Databases that the estimates start from: placed for flat timing, after the tree for clock reports
PLACED_PART_ODB ?= $(BUILD)/kvg_part/5_repair.odb
PLACED_TOP_ODB ?= $(BUILD)/kvg_top/5_repair.odb
CTS_PART_ODB ?= $(BUILD)/kvg_part/6_cts.odb
CTS_TOP_ODB ?= $(BUILD)/kvg_top/6_cts.odb

# Write a level's netlist and placement parasitics from a database, in a session of its own.
# The database is no prerequisite, so that these checks never start the flow.
# $(1) tag, $(2) level, $(3) database, $(4) 1 when the tree is built
define export_level
$(OWN)/$(1)/$(2)/stamp: FORCE
	@test -f $(3) || { echo "FAIL  missing $(3)"; exit 1; }
	$$(call stamp,$(3) scripts/flat_timing.tcl flow/platform.tcl flow/$(2).cfg.tcl constraints/$(2).func.sdc)
$(OWN)/$(1)/$(2)/netlist.v $(OWN)/$(1)/$(2)/placed_ss.spef $(OWN)/$(1)/$(2)/placed_ff.spef &: $(OWN)/$(1)/$(2)/stamp
	@set -o pipefail; LEVEL=$(2) OUT_DIR=$(BUILD)/$(2) EXPORT_ODB=$(3) EXPORT_DIR=$(OWN)/$(1)/$(2) CLOCK_TREE_BUILT=$(4) \
	  $(OWN_OPENROAD) scripts/flat_timing.tcl 2>&1 | tee $(OWN)/$(1)/$(2)/export.log
endef
$(eval $(call export_level,placed,kvg_part,$(PLACED_PART_ODB),0))
$(eval $(call export_level,placed,kvg_top,$(PLACED_TOP_ODB),0))
$(eval $(call export_level,cts,kvg_part,$(CTS_PART_ODB),1))
$(eval $(call export_level,cts,kvg_top,$(CTS_TOP_ODB),1))

# Netlists and parasitics of both levels, for the shell variable corner:
#   signoff  final netlists and extracted SPEF from the last sign-off run of each level
#   placed   an estimate from the placed databases, with ideal clocks (flat timing)
#   cts      an estimate from the databases after the tree (clock reports)
# $(1) source
define level_inputs
PART_NETLIST=$(if $(filter signoff,$(1)),$(PART_SIGNOFF)/layout/final.v,$(OWN)/$(1)/kvg_part/netlist.v) \
TOP_NETLIST=$(if $(filter signoff,$(1)),$(TOP_SIGNOFF)/layout/final.v,$(OWN)/$(1)/kvg_top/netlist.v) \
PART_SPEF=$(if $(filter signoff,$(1)),$(PART_SIGNOFF)/parasitics/$${corner}.spef,$(OWN)/$(1)/kvg_part/placed_$${corner,,}.spef) \
TOP_SPEF=$(if $(filter signoff,$(1)),$(TOP_SIGNOFF)/parasitics/$${corner}.spef,$(OWN)/$(1)/kvg_top/placed_$${corner,,}.spef)
endef

# Flat timing, setup and hold at each corner in a session of its own
FLAT_FROM ?= signoff
FLAT_SDC ?= constraints/kvg_top.func.sdc
flat-timing: $(if $(filter placed,$(FLAT_FROM)),$(OWN)/placed/kvg_part/netlist.v $(OWN)/placed/kvg_top/netlist.v)
	@case "$(FLAT_FROM)" in signoff|placed) ;; *) echo "FAIL  FLAT_FROM is signoff or placed, not '$(FLAT_FROM)'"; exit 1;; esac
	@mkdir -p $(OWN)/flat_timing/$(FLAT_FROM)
	@status=0; for corner in $(OWN_CORNERS); do \
	  set -o pipefail; CORNER=$$corner FLAT_FROM=$(FLAT_FROM) FLAT_SDC=$(FLAT_SDC) REPORT_DIR=$(OWN)/flat_timing/$(FLAT_FROM) \
	    $(call level_inputs,$(FLAT_FROM)) $(OWN_STA) scripts/flat_timing.tcl 2>&1 \
	    | tee $(OWN)/flat_timing/$(FLAT_FROM)/$$corner.log || status=1; \
	done; exit $$status

# Clock tree report of LEVEL (kvg_part, kvg_top or flat), one session for each mode and corner
# From the tree stage (cts), the top is the stage's netlist with its routed clock nets' parasitics, and a
# flat report reads the routed partition's netlist and SPEF under each instance.
CLOCK_FROM ?= cts
CLOCK_MODES := func shift
CLOCK_CORNERS_cts := SS FF
CLOCK_CORNERS_signoff := SS TT FF
CTS_TOP_CLOCK ?= $(BUILD)/kvg_top/reports/cts_clock
CLOCK_LEVELS_kvg_part := kvg_part
CLOCK_LEVELS_kvg_top :=
CLOCK_LEVELS_flat :=
define clock_inputs
$(if $(filter signoff,$(1)),$(call level_inputs,signoff), \
  PART_NETLIST=$(if $(filter kvg_part,$(LEVEL)),$(OWN)/cts/kvg_part/netlist.v,$(BUILD)/kvg_part/final.v) \
  PART_SPEF=$(if $(filter kvg_part,$(LEVEL)),$(OWN)/cts/kvg_part/placed_$${corner,,}.spef,$(BUILD)/kvg_part/views/kvg_part.spef) \
  TOP_NETLIST=$(CTS_TOP_CLOCK).v TOP_SPEF=$(CTS_TOP_CLOCK)_$${corner,,}.spef)
endef
clock-report: $(if $(filter cts,$(CLOCK_FROM)),$(foreach level,$(CLOCK_LEVELS_$(LEVEL)),$(OWN)/cts/$(level)/netlist.v))
	@case "$(LEVEL)" in kvg_part|kvg_top|flat) ;; *) echo "FAIL  LEVEL is kvg_part, kvg_top or flat, not '$(LEVEL)'"; exit 1;; esac
	@case "$(CLOCK_FROM)" in signoff|cts) ;; *) echo "FAIL  CLOCK_FROM is signoff or cts, not '$(CLOCK_FROM)'"; exit 1;; esac
	@mkdir -p $(OWN)/clock_report/$(CLOCK_FROM)
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS_$(CLOCK_FROM)); do \
	  set -o pipefail; LEVEL=$(LEVEL) MODE=$$mode CORNER=$$corner CLOCK_SOURCE=$(CLOCK_FROM) \
	    REPORT_DIR=$(OWN)/clock_report/$(CLOCK_FROM) PART_LIB=$(BUILD)/kvg_part/views/kvg_part_$${corner,,}.lib \
	    $(call clock_inputs,$(CLOCK_FROM)) $(OWN_STA) scripts/clock_report.tcl 2>&1 \
	    | tee $(OWN)/clock_report/$(CLOCK_FROM)/$(LEVEL)_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# SLVT share of the latest database of each level, and of the unit
latest_db = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,final.odb 7_route.odb 6_cts.odb 5_repair.odb)))
VT_PART_ODB ?= $(call latest_db,kvg_part)
VT_TOP_ODB ?= $(call latest_db,kvg_top)
vt-share:
	@mkdir -p $(OWN)
	@set -o pipefail; PART_DB=$(VT_PART_ODB) TOP_DB=$(VT_TOP_ODB) OUT_DIR=$(BUILD)/kvg_top \
	  $(OWN_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(OWN)/vt_share.log

# Every own check on the final layout, going on past a failure
own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory vt-share || failed="$$failed vt-share"; \
	for level in kvg_part kvg_top flat; do \
	  $(MAKE) --no-print-directory clock-report LEVEL=$$level CLOCK_FROM=signoff || failed="$$failed clock-report-$$level"; \
	done; \
	$(MAKE) --no-print-directory flat-timing FLAT_FROM=signoff || failed="$$failed flat-timing"; \
	echo "own checks failed:$${failed:- none}"; \
	[ -z "$$failed" ]
