`verilator_config
// Lint waivers for files that the top level does not own

// gather partition, linted by its own tests
lint_off -file "*/kvg_part*.sv"
lint_off -file "*/kvg_sram_256x128.sv"
lint_off -file "*/tb/models/*"
