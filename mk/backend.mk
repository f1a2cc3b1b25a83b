# Partition back end: clock tree, routing, repair on the routed database, final views and sign-off

.PHONY: part-cts part-route part-eco part-final part-signoff part-backend-images

# Paths are set here, since this file can be read before mk/flow.mk, which sets PART_THREADS
PART_BACK := $(BUILD)/kvg_part
BACKEND_OPENROAD = openroad -exit -no_splash -threads $(PART_THREADS)
ROUTE_ALLOW_OVERFLOW ?= 0
# Run a stage from a copy of its script, because OpenROAD reads its main script as it goes, and an edit
# of the shared script during a run breaks it.
snapshot = @mkdir -p $(PART_BACK)/scripts && cp flow/$(1) $(PART_BACK)/scripts/$(1)
BACKEND_COMMON := flow/platform.tcl flow/report.tcl flow/kvg_part.cfg.tcl flow/kvg_part.backend.tcl \
	constraints/kvg_part.func.sdc

$(PART_BACK)/stamps/cts: $(PART_BACK)/5_repair.odb FORCE
	$(call stamp,flow/cts.tcl $(BACKEND_COMMON) $(PART_BACK)/5_repair.odb,,$(PART_THREADS))
$(PART_BACK)/6_cts.odb: $(PART_BACK)/stamps/cts
	$(call snapshot,cts.tcl)
	$(call run_stage,kvg_part,cts,$(BACKEND_OPENROAD) $(PART_BACK)/scripts/cts.tcl)

# The congestion map and the layout picture need Qt, which runs here without a display.
# ROUTE_ALLOW_OVERFLOW=1 routes through global route overflow, only to let sign-off judge the rest.
$(PART_BACK)/stamps/route: $(PART_BACK)/6_cts.odb FORCE
	$(call stamp,flow/route.tcl $(BACKEND_COMMON) $(PART_BACK)/6_cts.odb,allow_overflow=$(ROUTE_ALLOW_OVERFLOW),$(PART_THREADS))
$(PART_BACK)/7_route.odb: $(PART_BACK)/stamps/route
	$(call snapshot,route.tcl)
	$(call run_stage,kvg_part,route,ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW) QT_QPA_PLATFORM=offscreen \
	  $(BACKEND_OPENROAD) $(PART_BACK)/scripts/route.tcl)

# Repair the routed database against its extracted wires, route the touched nets again, and fill the
# rows. The extraction runs in a session of its own, since it drops the router's patches.
$(PART_BACK)/stamps/eco: $(PART_BACK)/7_route.odb FORCE
	$(call stamp,flow/route_repair.tcl flow/spans.tcl flow/wires.tcl flow/route_retry.tcl $(BACKEND_COMMON) $(PART_BACK)/7_route.odb,,$(PART_THREADS))
$(PART_BACK)/8_eco.odb: $(PART_BACK)/stamps/eco
	$(call snapshot,route_repair.tcl)
	$(call run_stage,kvg_part,eco_extract,ECO_STEP=extract $(BACKEND_OPENROAD) $(PART_BACK)/scripts/route_repair.tcl)
	$(call run_stage,kvg_part,eco,ECO_STEP=repair $(BACKEND_OPENROAD) $(PART_BACK)/scripts/route_repair.tcl)
	$(call run_stage,kvg_part,eco_report,ECO_STEP=report $(BACKEND_OPENROAD) $(PART_BACK)/scripts/route_repair.tcl)

# The netlist check compares every port's pins in final.v with those in final.odb.
$(PART_BACK)/stamps/final: $(PART_BACK)/8_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/kvg_part.netlist_check.tcl $(BACKEND_COMMON) $(PART_BACK)/8_eco.odb,,$(PART_THREADS))
$(PART_BACK)/final.odb $(PART_BACK)/final.def $(PART_BACK)/final.v $(PART_BACK)/final.gds &: $(PART_BACK)/stamps/final
	$(call snapshot,finish.tcl)
	$(call run_stage,kvg_part,final,ROUTED_ODB=$(PART_BACK)/8_eco.odb QT_QPA_PLATFORM=offscreen \
	  $(BACKEND_OPENROAD) $(PART_BACK)/scripts/finish.tcl)
	$(call run_stage,kvg_part,netlist_ports,CHECK_STEP=database $(BACKEND_OPENROAD) flow/kvg_part.netlist_check.tcl)
	$(call run_stage,kvg_part,netlist_check,CHECK_STEP=netlist $(BACKEND_OPENROAD) flow/kvg_part.netlist_check.tcl)

part-cts: $(PART_BACK)/6_cts.odb
part-route: $(PART_BACK)/7_route.odb
part-eco: $(PART_BACK)/8_eco.odb
part-final: $(PART_BACK)/final.odb $(PART_BACK)/final.gds

# Pictures for the run records, written by the route and final stages and made smaller for the repository
runs/kvg_part_congestion.png: $(PART_BACK)/7_route.odb
	convert $(PART_BACK)/reports/route.congestion.png -resize 700x -colors 256 $@
runs/kvg_part_routed.png: $(PART_BACK)/final.odb
	convert $(PART_BACK)/reports/final.png -resize 700x -colors 256 $@
part-backend-images: runs/kvg_part_congestion.png runs/kvg_part_routed.png

# Full sign-off of the partition. It runs for a long time, so its output goes to a log beside the
# report folder (which signoff empties), and only the verdict is printed.
part-signoff: part-final
	@mkdir -p $(BUILD)/signoff
	@echo "== signoff kvg_part, log in $(BUILD)/signoff/kvg_part.log"
	@set -o pipefail; start=$$(date +%s); status=0; \
	signoff run signoff/kvg_part.toml -j $(PART_THREADS) --out $(BUILD)/signoff/kvg_part > $(BUILD)/signoff/kvg_part.log 2>&1 || status=$$?; \
	echo "signoff $$(( $$(date +%s) - start )) s, exit $$status"; \
	tail -n 1 $(BUILD)/signoff/kvg_part.log; \
	exit $$status
