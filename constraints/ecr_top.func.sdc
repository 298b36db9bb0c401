# Coverage recorder, functional mode

# Core clock, entering at the hub
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock, asynchronous to the core
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the variation to 10% on the SRAMs, whose only view is typical
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Hold the scan muxes in their functional state
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Primitive input from the binning front end
set_input_delay {*}$core -max 360 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core -max 410 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# Replay commands and their completions
set replay_inputs [get_ports {replay_valid replay_bin[*] replay_done_ready}]
set replay_outputs [get_ports {replay_ready replay_done_valid replay_done_bin[*] replay_done_error replay_binned replay_store_full}]
set_input_delay {*}$core -max 410 $replay_inputs
set_input_delay {*}$core -min 0 $replay_inputs
set_output_delay {*}$core -max 410 $replay_outputs
set_output_delay {*}$core -min 0 $replay_outputs

# Coverage ports of the eight tiles
set_input_delay {*}$core -max 410 [get_ports {cov_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {cov_ready[*]}]
set_output_delay {*}$core -max 410 [get_ports {cov_valid[*] cov_mask[*] cov_tag[*] cov_pos[*]}]
set_output_delay {*}$core -min 0 [get_ports {cov_valid[*] cov_mask[*] cov_tag[*] cov_pos[*]}]

# APB, half of its period each way
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chain ends: chains 0 to 62 hold core flops, chain 63 the APB flops
set core_chains {}
for {set chain 0} {$chain < 63} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set apb_scan_in [get_ports {scan_in[63]}]
set apb_scan_out [get_ports {scan_out[63]}]
set_input_delay {*}$core -max 360 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 410 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 5000 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# Bound each asynchronous reset to its two-flop synchronizer within a core
# cycle, and check no hold on it, since the synchronizer resolves the edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Bound the configuration handshake to one core cycle. Its data are held
# from before the request toggle, which takes two core cycles through its
# synchronizer, so they settle first. Hold is not checked across the clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound the counter snapshot and the acknowledge toggle to one core cycle.
# The snapshot is held while the toggle passes two APB flops.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
