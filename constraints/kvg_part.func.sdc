# Gather partition, functional mode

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

# Budgets at the pins, derived from the top's port budgets
#   req_*, fill_*, rst_n   in   400 ps  top channel register (clock to output and channel wire)
#   done_*, req_credit     out  400 ps  top channel register (wire and setup)
#   out_ready              in   410 ps  380 ps at the top, plus 30 ps for the top's port buffer and its stub
#   out_*                  out  410 ps  380 ps at the top, plus 30 ps for the top's port buffer and its stub
#   scan_in, scan_en       in   600 ps  500 ps at the top, plus 100 ps of top wire to the north edge
#   scan_out               out  600 ps  500 ps at the top, plus 100 ps of top wire to the north edge
set outside [at_mean_arrival clk]

# Row requests and credits
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_slot* req_head* req_page* req_row_valid* req_offset* req_mask*}]
set_input_delay {*}$outside -max 400 [get_ports {req_valid req_slot* req_head* req_page* req_row_valid* req_offset* req_mask*}]
set_output_delay {*}$outside -min 0 [get_ports req_credit]
set_output_delay {*}$outside -max 400 [get_ports req_credit]

# Completions
set_output_delay {*}$outside -min 0 [get_ports done_*]
set_output_delay {*}$outside -max 400 [get_ports done_*]

# Fill beats and reset
set_input_delay {*}$outside -min 0 [get_ports {fill_* rst_n}]
set_input_delay {*}$outside -max 400 [get_ports {fill_* rst_n}]

# Array stream
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_input_delay {*}$outside -max 410 [get_ports out_ready]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_key* out_value* out_tag*}]
set_output_delay {*}$outside -max 410 [get_ports {out_valid out_key* out_value* out_tag*}]

# Scan chains
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max 600 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
