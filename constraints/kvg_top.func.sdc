# Top level, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, since scan shift is the other mode
set_case_analysis 0 [get_ports scan_en]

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

# Budgets at the pins, from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Scoring link
set_input_delay {*}$outside -min 0 [get_ports {idx_valid idx_config idx_data*}]
set_input_delay {*}$outside -max 380 [get_ports {idx_valid idx_config idx_data*}]
set_output_delay {*}$outside -min 0 [get_ports idx_ready]
set_output_delay {*}$outside -max 380 [get_ports idx_ready]

# Array streams
set_input_delay {*}$outside -min 0 [get_ports out*_ready]
set_input_delay {*}$outside -max 380 [get_ports out*_ready]
set_output_delay {*}$outside -min 0 [get_ports {out*_valid out*_key* out*_value* out*_tag*}]
set_output_delay {*}$outside -max 380 [get_ports {out*_valid out*_key* out*_value* out*_tag*}]

# DMA fill port
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_op* fill_slot* fill_beat* fill_data*}]
set_input_delay {*}$outside -max 500 [get_ports {fill_valid fill_op* fill_slot* fill_beat* fill_data*}]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]
set_output_delay {*}$outside -max 500 [get_ports fill_ready]

# DMA fetch and read-back port
set_input_delay {*}$outside -min 0 [get_ports fetch_ready]
set_input_delay {*}$outside -max 500 [get_ports fetch_ready]
set_output_delay {*}$outside -min 0 [get_ports {fetch_valid fetch_kind* fetch_slot* fetch_tag* fetch_data*}]
set_output_delay {*}$outside -max 500 [get_ports {fetch_valid fetch_kind* fetch_slot* fetch_tag* fetch_data*}]

# Reset and scan
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
