# Top back end: clock tree, routing, final views and sign-off

.PHONY: top-cts top-groute top-route top-eco top-final top-signoff top-power-sources top-backend-images

# Paths are set here, since this file can be read before mk/flow.mk.
# TOP_THREADS sets OpenROAD's threads in these stages only, so it changes no stamp.
TOP_BACK := $(BUILD)/kvg_top
TOP_THREADS ?= 8
TOP_OPENROAD := openroad -exit -no_splash -threads $(TOP_THREADS)
TOP_BACKEND_COMMON := flow/platform.tcl flow/report.tcl flow/route_capacity.tcl flow/kvg_top.cfg.tcl flow/kvg_top.backend.tcl \
	constraints/kvg_top.func.sdc
# 1 routes through global route overflow with no repair and a capped detailed route, only to let
# sign-off judge the rest of the layout (ROUTE_ALLOW_OVERFLOW in flow/global_route.tcl and
# flow/detail_route.tcl).
TOP_ROUTE_ALLOW_OVERFLOW ?= 0
# 1 puts the nets across a partition on a rule of their own at global route (flow/kvg_top.groute.tcl)
TOP_SPAN_RULE ?= 0

# The partition's views and GDS are read by content only. A top target never makes them, since their
# rules would start the partition's own flow.
# Stages run from a copy of their script, since OpenROAD reads its main script as it goes, and an edit
# during a run broke the fifth run's repair stage ("invalid command name").
top_snapshot = @mkdir -p $(TOP_BACK)/scripts && cp flow/$(1) $(TOP_BACK)/scripts/$(1)
TOP_PART_VIEWS := $(addprefix $(BUILD)/kvg_part/views/,kvg_part.lef kvg_part_ss.lib kvg_part_tt.lib kvg_part_ff.lib)
TOP_PART_GDS := $(BUILD)/kvg_part/final.gds
TOP_PLACE_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(TOP_PART_VIEWS))

# Bring the placement up to date first, with the partition's views held as they are
$(TOP_BACK)/stamps/cts: FORCE
	@$(TOP_PLACE_MAKE) $(TOP_BACK)/5_repair.odb
	$(call stamp,flow/kvg_top.cts.tcl $(TOP_BACKEND_COMMON) $(TOP_PART_VIEWS) $(TOP_BACK)/5_repair.odb)
$(TOP_BACK)/6_cts.odb: $(TOP_BACK)/stamps/cts
	$(call run_stage,kvg_top,cts,$(TOP_OPENROAD) flow/kvg_top.cts.tcl)

# Global route and its repair, saved before the detailed route so that either can start again alone.
# The congestion map needs Qt, which runs here without a display.
$(TOP_BACK)/stamps/groute: $(TOP_BACK)/6_cts.odb FORCE
	$(call stamp,flow/global_route.tcl flow/spans.tcl flow/kvg_top.groute.tcl $(TOP_BACKEND_COMMON) $(TOP_PART_VIEWS) $(TOP_BACK)/6_cts.odb,allow_overflow=$(TOP_ROUTE_ALLOW_OVERFLOW) span_rule=$(TOP_SPAN_RULE))
$(TOP_BACK)/7_groute.odb: $(TOP_BACK)/stamps/groute
	$(call top_snapshot,global_route.tcl)
	$(call run_stage,kvg_top,groute,ROUTE_ALLOW_OVERFLOW=$(TOP_ROUTE_ALLOW_OVERFLOW) TOP_SPAN_RULE=$(TOP_SPAN_RULE) QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(TOP_BACK)/scripts/global_route.tcl)

$(TOP_BACK)/stamps/route: $(TOP_BACK)/7_groute.odb FORCE
	$(call stamp,flow/detail_route.tcl $(TOP_BACKEND_COMMON) $(TOP_PART_VIEWS) $(TOP_BACK)/7_groute.odb,allow_overflow=$(TOP_ROUTE_ALLOW_OVERFLOW))
$(TOP_BACK)/7_route.odb: $(TOP_BACK)/stamps/route
	$(call run_stage,kvg_top,route,ROUTE_ALLOW_OVERFLOW=$(TOP_ROUTE_ALLOW_OVERFLOW) $(TOP_OPENROAD) flow/detail_route.tcl)

# Repair on the routed database against its extracted wires, as at the partition: SLVT swaps that keep
# the wires, slew and hold repair, and a route of the nets that changed. The extraction runs in a
# session of its own, since it drops the router's patches.
$(TOP_BACK)/stamps/eco: $(TOP_BACK)/7_route.odb FORCE
	$(call stamp,flow/route_repair.tcl flow/hold_unchain.tcl flow/spans.tcl flow/wires.tcl flow/route_retry.tcl flow/kvg_top.groute.tcl \
	  flow/kvg_top.route_repair.tcl $(TOP_BACKEND_COMMON) \
	  $(TOP_PART_VIEWS) $(TOP_BACK)/7_route.odb)
$(TOP_BACK)/8_eco.odb: $(TOP_BACK)/stamps/eco
	$(call top_snapshot,route_repair.tcl)
	$(call run_stage,kvg_top,eco_extract,ECO_STEP=extract $(TOP_OPENROAD) $(TOP_BACK)/scripts/route_repair.tcl)
	$(call run_stage,kvg_top,eco,ECO_STEP=repair $(TOP_OPENROAD) $(TOP_BACK)/scripts/route_repair.tcl)
	$(call run_stage,kvg_top,eco_report,ECO_STEP=report $(TOP_OPENROAD) $(TOP_BACK)/scripts/route_repair.tcl)

# Final database, DEF, netlist and GDS with the partition's layout, then the netlist's partition pins
$(TOP_BACK)/stamps/final: $(TOP_BACK)/8_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/kvg_top.netlist_check.tcl $(TOP_BACKEND_COMMON) $(TOP_PART_VIEWS) $(TOP_PART_GDS) \
	  $(TOP_BACK)/8_eco.odb)
$(TOP_BACK)/final.odb $(TOP_BACK)/final.def $(TOP_BACK)/final.v $(TOP_BACK)/final.gds &: $(TOP_BACK)/stamps/final
	$(call run_stage,kvg_top,final,ROUTED_ODB=$(TOP_BACK)/8_eco.odb QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/finish.tcl)
	$(call run_stage,kvg_top,pin_list,CHECK_STEP=database openroad -exit -no_splash flow/kvg_top.netlist_check.tcl)
	$(call run_stage,kvg_top,netlist_check,CHECK_STEP=netlist openroad -exit -no_splash flow/kvg_top.netlist_check.tcl)

top-cts: $(TOP_BACK)/6_cts.odb
top-groute: $(TOP_BACK)/7_groute.odb
top-route: $(TOP_BACK)/7_route.odb
top-eco: $(TOP_BACK)/8_eco.odb
top-final: $(TOP_BACK)/final.odb $(TOP_BACK)/final.gds

# Copy the bump feed points that the grid stage wrote into the [power] table at the end of
# signoff/kvg_top.toml, in place of the table there
top-power-sources:
	@test -f $(TOP_BACK)/reports/power_sources.toml || { echo "FAIL  missing $(TOP_BACK)/reports/power_sources.toml"; exit 1; }
	@sed -i '/^# Bump feed points of the top/,$$d' signoff/kvg_top.toml
	@{ head -n 1 $(TOP_BACK)/reports/power_sources.toml; echo "# Copied here by 'make top-power-sources', which replaces this table"; \
	  tail -n +2 $(TOP_BACK)/reports/power_sources.toml; } >> signoff/kvg_top.toml
	@signoff validate signoff/kvg_top.toml
	@echo "wrote $$(grep -o '"M9"' signoff/kvg_top.toml | wc -l) feed points into signoff/kvg_top.toml"

# Pictures for the run records, written by the route and final stages
runs/kvg_top_congestion.png: $(TOP_BACK)/7_groute.odb
	cp $(TOP_BACK)/reports/route.congestion.png $@
runs/kvg_top_routed.png: $(TOP_BACK)/final.odb
	cp $(TOP_BACK)/reports/final.png $@
top-backend-images: runs/kvg_top_congestion.png runs/kvg_top_routed.png

# Full sign-off of the top. It runs for a long time, so its output goes to a log beside the report
# folder (which signoff empties), and only the verdict is printed.
top-signoff: top-final
	@mkdir -p $(BUILD)/signoff
	@echo "== signoff kvg_top, log in $(BUILD)/signoff/kvg_top.log"
	@set -o pipefail; start=$$(date +%s); status=0; \
	signoff run signoff/kvg_top.toml -j 8 --out $(BUILD)/signoff/kvg_top > $(BUILD)/signoff/kvg_top.log 2>&1 || status=$$?; \
	echo "signoff $$(( $$(date +%s) - start )) s, exit $$status"; \
	tail -n 1 $(BUILD)/signoff/kvg_top.log; \
	exit $$status
