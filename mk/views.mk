# Hand-off views of each level

.PHONY: views views-kvg_part views-kvg_top

VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_OPENROAD := openroad -exit -no_splash -threads $(THREADS)
VIEW_STA := sta -no_splash -threads $(THREADS) -exit

# Read each level's netlist back with its parasitics and constraints, in a session for each corner and mode
VIEW_READ_BACKS := ss:func tt:func ff:func ss:shift

# Sign-off's folder of each level, which holds its exported layout and extracted parasitics
VIEW_SIGNOFF_kvg_part = $(PART_SIGNOFF)
VIEW_SIGNOFF_kvg_top = $(TOP_SIGNOFF)

# Layout, netlist and parasitics of one level, from sign-off's run when that is newer than the final
# database, and otherwise from an extraction of sign-off's own into the views folder.
# The file extraction names the folder that the files come from. $(1) level
define view_files
$(VIEWS)/$(1)/extraction: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	@source=$$(VIEW_SIGNOFF_$(1)); \
	if ! [ $$$$source/parasitics/SS.spef -nt $(BUILD)/$(1)/final.odb ]; then \
	  source=$(VIEWS)/$(1)/extract; \
	  echo "== extracting $(1) into $$$$source, since sign-off's parasitics are missing or older than final.odb"; \
	  signoff run signoff/$(1).toml -j $(THREADS) --only parasitics --out $$$$source > $(VIEWS)/$(1)/extract.log 2>&1; \
	  tail -n 3 $(VIEWS)/$(1)/extract.log; \
	fi; \
	for file in layout/final.odb layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	  [ -s $$$$source/$$$$file ] || { echo "FAIL  missing $$$$source/$$$$file"; exit 1; }; \
	done; \
	echo "$(1) views take the layout and parasitics of $$$$source"; \
	echo $$$$source > $$@

$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v: $(VIEWS)/$(1)/extraction
	cp $$$$(cat $$<)/layout/final.v $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(VIEWS)/$(1)/extraction
	cp $$$$(cat $$<)/parasitics/$$$$(echo $$* | tr a-z A-Z).spef $$@

$(VIEWS)/$(1)/$(1).%.sdc: $(VIEWS)/$(1)/extraction constraints/$(1).%.sdc scripts/write_views.tcl
	@set -o pipefail; LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) VIEW=$$* VIEW_DIR=$(VIEWS)/$(1) ODB=$$$$(cat $$<)/layout/final.odb \
	  SPEF=$$$$(cat $$<)/parasitics/SS.spef $(VIEW_OPENROAD) scripts/write_views.tcl > $(VIEWS)/$(1)/$$*_sdc.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/$(1)/$$*_sdc.log; exit 1; }
	@grep '^\[' $(VIEWS)/$(1)/$$*_sdc.log

VIEW_FILES_$(1) := $(addprefix $(VIEWS)/$(1)/,$(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef) $(1).func.sdc $(1).shift.sdc)
views-$(1): $$(VIEW_FILES_$(1))
	@ls -l $$^
	@status=0; for pair in $(VIEW_READ_BACKS); do \
	  corner=$$$${pair%:*}; mode=$$$${pair#*:}; set -o pipefail; \
	  LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) CORNER=$$$$corner MODE=$$$$mode VIEW_DIR=$(VIEWS)/$(1) PART_VIEW_DIR=$(VIEWS)/kvg_part \
	    $(VIEW_STA) scripts/check_views.tcl 2>&1 | tee $(VIEWS)/$(1)/check_$$$${corner}_$$$$mode.log \
	    | grep -e '^FAIL' -e '^VIEWS' || status=1; \
	done; exit $$$$status
endef
$(eval $(call view_files,kvg_part))
$(eval $(call view_files,kvg_top))

# The partition hands off the abstract that the top was built and signed off with
$(foreach file,kvg_part.lef $(foreach corner,$(VIEW_CORNERS),kvg_part_$(corner).lib),\
  $(eval $(VIEWS)/kvg_part/$(file): $(PART)/views/$(file) ; @mkdir -p $$(@D) && cp $$< $$@ && echo "copied $$<"))

# The top's abstract comes from its routed layout, one view in each session
# $(1) view, $(2) file, $(3) corner of the parasitics
define top_abstract
$(VIEWS)/kvg_top/$(2): $(VIEWS)/kvg_top/extraction scripts/write_views.tcl constraints/kvg_top.func.sdc
	@set -o pipefail; LEVEL=kvg_top OUT_DIR=$(TOP) VIEW=$(1) VIEW_DIR=$$(@D) ODB=$$$$(cat $$<)/layout/final.odb \
	  SPEF=$$$$(cat $$<)/parasitics/$(3).spef $(VIEW_OPENROAD) \
	  scripts/write_views.tcl > $$(@D)/$(1)_view.log 2>&1 || { tail -n 20 $$(@D)/$(1)_view.log; exit 1; }
	@grep '^\[' $$(@D)/$(1)_view.log
endef
$(eval $(call top_abstract,lef,kvg_top.lef,SS))
$(eval $(call top_abstract,ss,kvg_top_ss.lib,SS))
$(eval $(call top_abstract,tt,kvg_top_tt.lib,TT))
$(eval $(call top_abstract,ff,kvg_top_ff.lib,FF))

views: views-kvg_part views-kvg_top
