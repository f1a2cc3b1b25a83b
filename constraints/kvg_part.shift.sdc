# Gather partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate.
# An early check derate above one lengthens its hold time, the safe side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads at the boundary
# The timing view is written without a driver, which would count into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets at the pins: 3.0 ns at the top, plus 100 ps of top wire
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3100 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 3100 [all_outputs]
