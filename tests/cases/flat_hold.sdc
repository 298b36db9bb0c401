# Small flat case, hold margin too large

# Clock
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]

# Scan muxes and gate test pins in their functional state
set_case_analysis 0 [get_ports scan_en]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk 50 [get_ports {d enable}]
set_output_delay -clock clk 50 [get_ports q]
