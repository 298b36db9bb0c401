# Coverage recorder, scan shift

# Both clocks shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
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

# Shift through every scan mux, with every clock gate held open
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Give every core port half of the shift period
set core_chains {}
for {set chain 0} {$chain < 63} {incr chain} {
    lappend core_chains $chain
}
set core_inputs [get_ports [concat {prim_valid prim_data[*] replay_valid replay_bin[*] replay_done_ready cov_ready[*]} \
    [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {prim_ready replay_ready replay_done_valid replay_done_bin[*] replay_done_error} \
    {replay_binned replay_store_full cov_valid[*] cov_mask[*] cov_tag[*] cov_pos[*]} \
    [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Give every APB port half of the shift period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[63]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[63]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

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
