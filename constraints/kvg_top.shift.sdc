# Top level, scan shift mode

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

# The SRAMs have a typical view only, so they get twice the derate.
# An early check derate above one lengthens their hold time, the safe side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x28}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x28}]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x28}]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has 3.0 ns outside, from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
