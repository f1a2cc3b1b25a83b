# Integration tables of the top for doc/integration.rst: outline, pin map by edge and port timing at
# each corner, from the top's hand-off views (make views-kvg_top writes them)

.PHONY: integration-tables test-integration-tables

# Recursive, since mk/views.mk, which sets VIEWS and VIEW_CORNERS, is read after this file
INTEGRATION_VIEWS = $(VIEWS)/kvg_top
INTEGRATION_FILES = $(INTEGRATION_VIEWS)/kvg_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(INTEGRATION_VIEWS)/kvg_top_$(corner).lib)
INTEGRATION_TABLES := doc/integration_tables.rst
# Output load of the clock-to-output figures, as constraints/kvg_top.func.sdc sets on every output
INTEGRATION_LOAD := 5
# A port that the timing views give no arc, and why
INTEGRATION_NO_ARCS := scan_en=held at 0 by set_case_analysis in constraints/kvg_top.func.sdc, \
  the constraints that the timing views are written with

# The views are no prerequisite, so that this never rebuilds them
integration-tables:
	@for file in $(INTEGRATION_FILES); do \
	  [ -s $$file ] || { echo "FAIL  missing $$file; make views-kvg_top writes the top's views"; exit 1; }; \
	done
	python3 scripts/integration_tables.py --lef $(INTEGRATION_VIEWS)/kvg_top.lef \
	  $(foreach corner,$(VIEW_CORNERS),--$(corner) $(INTEGRATION_VIEWS)/kvg_top_$(corner).lib) \
	  --load $(INTEGRATION_LOAD) --no-arcs '$(INTEGRATION_NO_ARCS)' --out $(INTEGRATION_TABLES)

# The script on a hand-written block, a good case and broken ones; needs no build output
test-integration-tables:
	tests/integration_tables/run.sh $(BUILD)/integration_tables
