# Sign-off of every level, with the project's own checks on the final layout

.PHONY: signoff signoff-kvg_part signoff-kvg_top netlist-check floorplan-final

# Every level from its sources to GDS, sign-off of each, then every own check, going on past a failure.
# SIGNOFF_ITEMS=REGEX runs only the items whose names match, and the others are listed as not run.
signoff:
	@MAKE="$(MAKE)" BUILD=$(BUILD) THREADS=$(THREADS) scripts/signoff_all.sh

# Sign-off of one level into its own folder, with the command's lines printed as they come.
# --record writes the run's figures to runs/signoff.csv, which is committed with the run record.
SIGNOFF_DIR_kvg_part = $(PART_SIGNOFF)
SIGNOFF_DIR_kvg_top = $(TOP_SIGNOFF)
signoff-kvg_part signoff-kvg_top: signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) --record --out $(SIGNOFF_DIR_$*)

# A final netlist against its database, at every port and every pin of a block instance.
# NETLIST_FROM=flow reads the netlist that the final stage wrote, signoff the one that sign-off exported.
NETLIST_FROM ?= flow
netlist-check:
	@case "$(LEVEL)" in kvg_part|kvg_top) ;; *) echo "FAIL  LEVEL is kvg_part or kvg_top, not '$(LEVEL)'"; exit 1;; esac
	@case "$(NETLIST_FROM)" in flow|signoff) ;; *) echo "FAIL  NETLIST_FROM is flow or signoff, not '$(NETLIST_FROM)'"; exit 1;; esac
	ODB=$(BUILD)/$(LEVEL)/final.odb \
	  NETLIST=$(if $(filter flow,$(NETLIST_FROM)),$(BUILD)/$(LEVEL)/final.v,$(SIGNOFF_DIR_$(LEVEL))/layout/final.v) \
	  openroad -exit -no_splash scripts/check_netlist.tcl

# The floorplan and scan targets of a routed level, counting the cells of its placement for utilization
floorplan-final:
	@case "$(LEVEL)" in kvg_part|kvg_top) ;; *) echo "FAIL  LEVEL is kvg_part or kvg_top, not '$(LEVEL)'"; exit 1;; esac
	LEVEL=$(LEVEL) ODB=$(BUILD)/$(LEVEL)/final.odb PLACED_ODB=$(BUILD)/$(LEVEL)/5_repair.odb OUT_DIR=$(BUILD)/$(LEVEL) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
