# Top power grid: static IR drop on the floorplan grid

.PHONY: top-ir top-ir-terminal

TOP_IR := $(BUILD)/kvg_top
TOP_IR_THREADS ?= 2
TOP_IR_INPUTS := flow/kvg_top.ir.tcl flow/platform.tcl flow/kvg_top.cfg.tcl signoff/kvg_top.limits.toml \
	$(TOP_IR)/2_floorplan.odb

# The partitions' power is drawn along their pins; PARTITION_DRAW=terminal draws it at each partition's
# terminal instead, as PSM does for a macro left whole
$(TOP_IR)/reports/ir.txt: $(TOP_IR_INPUTS)
	$(call run_stage,kvg_top,ir,QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOP_IR_THREADS) flow/kvg_top.ir.tcl)
$(TOP_IR)/reports/ir_terminal.txt: $(TOP_IR_INPUTS)
	$(call run_stage,kvg_top,ir_terminal,PARTITION_DRAW=terminal openroad -exit -no_splash -threads $(TOP_IR_THREADS) \
	  flow/kvg_top.ir.tcl)

top-ir: $(TOP_IR)/reports/ir.txt
top-ir-terminal: $(TOP_IR)/reports/ir_terminal.txt
