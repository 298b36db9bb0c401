# Evaluator tile, functional mode

# Core clock as the tile sees it
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan muxes in their functional state
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Record input from the hub's launch register. The top takes 300 ps: clock to
# output of the launch register, then up to 170 um of repeated strip wire from
# the hub's end to the far edge of tile 0 or tile 7, with room for its derate.
set_input_delay {*}$outside -max 300 [get_ports {rec_valid rec_record[*] rec_bin[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_record[*] rec_bin[*]}]

# Credits and retirements back to the dispatcher, busy to the tile clock gate.
# The top takes 500 ps: the same 170 um of strip wire back to the hub, then
# the credit count and the tile choice ahead of their registers.
set_output_delay {*}$outside -max 500 [get_ports {rec_credit rec_retired busy}]
set_output_delay {*}$outside -min 0 [get_ports {rec_credit rec_retired busy}]

# Reset from the register beside the tile clock gate, a few um away
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Coverage port and scan chain ends, wired straight to the top's south-edge
# pins. The top leaves these nets unbuffered, so the tile keeps 40 ps of
# hold in hand at each of them: at the fast corner the top clocked a far
# tile up to 35 ps apart from its own registers' mean arrival. For the same
# reason cov_ready, whose top-level budget is 410 ps, keeps 60 ps of setup
# in hand: routed tops missed it by up to 21.6 ps with 30 ps in hand.
set_input_delay {*}$outside -max 470 [get_ports cov_ready]
set_input_delay {*}$outside -min -40 [get_ports cov_ready]
set_output_delay {*}$outside -max 410 [get_ports {cov_valid cov_mask[*] cov_tag[*] cov_pos[*]}]
set_output_delay {*}$outside -min -40 [get_ports {cov_valid cov_mask[*] cov_tag[*] cov_pos[*]}]
set_input_delay {*}$outside -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {scan_out[*]}]
