# Small flat case, clock gates held closed

# Clock
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Close every clock gate, which leaves the blocks untimed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports enable]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk 50 [get_ports d]
set_output_delay -clock clk 50 [get_ports q]
