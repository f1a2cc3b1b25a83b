`verilator_config

// Scan chains are stitched into the netlist by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/kvg_part.sv" -match "*scan_in*"

// The clock-gate model latches fill_valid, which the fill input register also samples
lint_off -rule SYNCASYNCNET -file "*rtl/kvg_part.sv" -match "*fill_valid*"
