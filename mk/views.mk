# Hand-off views of each level and revision

.PHONY: views views-kvg_part views-kvg_top views-kvg_top-eco2

VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_OPENROAD := openroad -exit -no_splash -threads $(THREADS)
VIEW_STA := sta -no_splash -threads $(THREADS) -exit

# Read each level's netlist back with its parasitics and constraints, in a session for each corner and mode
VIEW_READ_BACKS := ss:func tt:func ff:func ss:shift

# Module, sign-off folder and sign-off configuration of each level and revision.
# A revision's files keep the module's name, since the chip instantiates kvg_top in every revision.
VIEW_MODULE_kvg_part := kvg_part
VIEW_MODULE_kvg_top := kvg_top
VIEW_MODULE_kvg_top-eco2 := kvg_top
VIEW_SIGNOFF_kvg_part = $(PART_SIGNOFF)
VIEW_SIGNOFF_kvg_top = $(TOP_SIGNOFF)
VIEW_SIGNOFF_kvg_top-eco2 = $(BUILD)/signoff/kvg_top-eco2
VIEW_CONFIG_kvg_part := signoff/kvg_part.toml
VIEW_CONFIG_kvg_top := signoff/kvg_top.toml
VIEW_CONFIG_kvg_top-eco2 := signoff/kvg_top.eco2.toml

# The final database and GDS that a level's views depend on, through the flow's own rules
VIEW_DATABASE_kvg_part := $(BUILD)/kvg_part/final.odb
VIEW_LAYOUT_kvg_part := $(BUILD)/kvg_part/final.gds
VIEW_DATABASE_kvg_top := $(BUILD)/kvg_top/final.odb
VIEW_LAYOUT_kvg_top := $(BUILD)/kvg_top/final.gds

# An ECO revision's views take its final database as it stands, through a stand-in file with the
# database's time. Its own rules are never reached from here, because they would run the revision's
# ECO and those of every revision before it.
define view_revision_database
VIEW_DATABASE_$(1) := $(VIEWS)/$(1)/database
VIEW_LAYOUT_$(1) := $(VIEWS)/$(1)/database
$(VIEWS)/$(1)/database: FORCE
	@for file in final.odb final.gds; do \
	  [ -s $(BUILD)/$(1)/$$$$file ] || { echo "FAIL  $(1) has no $(BUILD)/$(1)/$$$$file, so its views can't be written (make $(2) builds it)"; exit 1; }; \
	done
	@mkdir -p $$(@D)
	@touch -r $(BUILD)/$(1)/final.odb $$@
endef
$(eval $(call view_revision_database,kvg_top-eco2,eco2))

# The partition's timing views that the top's read-back loads
VIEW_PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kvg_part/kvg_part_$(corner).lib)
VIEW_BLOCK_LIBS_kvg_top := $(VIEW_PART_LIBS)

# Layout, netlist and parasitics of one level or revision, from sign-off's run when that is newer than
# the final database, and otherwise from an extraction of sign-off's own into the views folder.
# The file extraction names the folder that the files come from. $(1) level or revision, $(2) module
define view_files
$(VIEWS)/$(1)/extraction: $(VIEW_DATABASE_$(1))
	@mkdir -p $$(@D)
	@source=$$(VIEW_SIGNOFF_$(1)); \
	if ! [ $$$$source/parasitics/SS.spef -nt $(BUILD)/$(1)/final.odb ]; then \
	  source=$(VIEWS)/$(1)/extract; \
	  echo "== extracting $(1) into $$$$source, since sign-off's parasitics are missing or older than final.odb"; \
	  status=0; \
	  signoff run $(VIEW_CONFIG_$(1)) -j $(THREADS) --only parasitics --out $$$$source > $(VIEWS)/$(1)/extract.log 2>&1 \
	    || status=$$$$?; \
	  tail -n 3 $(VIEWS)/$(1)/extract.log; \
	  [ $$$$status -eq 0 ] || { echo "FAIL  extraction of $(1) exit $$$$status, log $(VIEWS)/$(1)/extract.log"; exit 1; }; \
	fi; \
	for file in layout/final.odb layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	  [ -s $$$$source/$$$$file ] || { echo "FAIL  missing $$$$source/$$$$file"; exit 1; }; \
	done; \
	echo "$(1) views take the layout and parasitics of $$$$source"; \
	echo $$$$source > $$@

$(VIEWS)/$(1)/$(2).gds: $(VIEW_LAYOUT_$(1))
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

$(VIEWS)/$(1)/$(2).v: $(VIEWS)/$(1)/extraction
	cp $$$$(cat $$<)/layout/final.v $$@

$(VIEWS)/$(1)/$(2)_%.spef: $(VIEWS)/$(1)/extraction
	cp $$$$(cat $$<)/parasitics/$$$$(echo $$* | tr a-z A-Z).spef $$@

$(VIEWS)/$(1)/$(2).%.sdc: $(VIEWS)/$(1)/extraction constraints/$(2).%.sdc scripts/write_views.tcl
	@set -o pipefail; LEVEL=$(2) OUT_DIR=$(BUILD)/$(1) VIEW=$$* VIEW_DIR=$(VIEWS)/$(1) ODB=$$$$(cat $$<)/layout/final.odb \
	  SPEF=$$$$(cat $$<)/parasitics/SS.spef $(VIEW_OPENROAD) scripts/write_views.tcl > $(VIEWS)/$(1)/$$*_sdc.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/$(1)/$$*_sdc.log; exit 1; }
	@grep '^\[' $(VIEWS)/$(1)/$$*_sdc.log

VIEW_FILES_$(1) := $(addprefix $(VIEWS)/$(1)/,$(2).gds $(2).lef $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib) \
  $(2).v $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).spef) $(2).func.sdc $(2).shift.sdc)
views-$(1): $$(VIEW_FILES_$(1)) $$(VIEW_BLOCK_LIBS_$(2))
	@ls -l $$^
	@status=0; passed=0; failed=""; for pair in $(VIEW_READ_BACKS); do \
	  corner=$$$${pair%:*}; mode=$$$${pair#*:}; set -o pipefail; \
	  if REVISION=$(1) LEVEL=$(2) OUT_DIR=$(BUILD)/$(1) CORNER=$$$$corner MODE=$$$$mode VIEW_DIR=$(VIEWS)/$(1) \
	    PART_VIEW_DIR=$(VIEWS)/kvg_part $(VIEW_STA) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEWS)/$(1)/check_$$$${corner}_$$$$mode.log | grep -e '^FAIL' -e '^VIEWS'; then \
	    passed=$$$$((passed + 1)); \
	  else \
	    status=1; failed="$$$$failed $$$$pair"; \
	  fi; \
	done; \
	echo "views of $(1): $$$$passed of $(words $(VIEW_READ_BACKS)) read-backs pass$$$${failed:+, failed:$$$$failed}"; \
	exit $$$$status
endef
$(eval $(call view_files,kvg_part,kvg_part))
$(eval $(call view_files,kvg_top,kvg_top))
$(eval $(call view_files,kvg_top-eco2,kvg_top))

# The partition hands off the abstract that the top was built and signed off with
$(foreach file,kvg_part.lef $(foreach corner,$(VIEW_CORNERS),kvg_part_$(corner).lib),\
  $(eval $(VIEWS)/kvg_part/$(file): $(PART)/views/$(file) ; @mkdir -p $$(@D) && cp $$< $$@ && echo "copied $$<"))

# The top's abstract comes from its routed layout, one view in each session
# $(1) revision, $(2) view, $(3) file, $(4) corner of the parasitics
define top_abstract
$(VIEWS)/$(1)/$(3): $(VIEWS)/$(1)/extraction scripts/write_views.tcl constraints/kvg_top.func.sdc
	@set -o pipefail; LEVEL=kvg_top OUT_DIR=$(BUILD)/$(1) VIEW=$(2) VIEW_DIR=$$(@D) ODB=$$$$(cat $$<)/layout/final.odb \
	  SPEF=$$$$(cat $$<)/parasitics/$(4).spef $(VIEW_OPENROAD) \
	  scripts/write_views.tcl > $$(@D)/$(2)_view.log 2>&1 || { tail -n 20 $$(@D)/$(2)_view.log; exit 1; }
	@grep '^\[' $$(@D)/$(2)_view.log
endef
$(foreach revision,kvg_top kvg_top-eco2,\
  $(eval $(call top_abstract,$(revision),lef,kvg_top.lef,SS))\
  $(eval $(call top_abstract,$(revision),ss,kvg_top_ss.lib,SS))\
  $(eval $(call top_abstract,$(revision),tt,kvg_top_tt.lib,TT))\
  $(eval $(call top_abstract,$(revision),ff,kvg_top_ff.lib,FF)))

# The base levels first, then the revision handed off after them
views: views-kvg_part views-kvg_top .WAIT views-kvg_top-eco2
