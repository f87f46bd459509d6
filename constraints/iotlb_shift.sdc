# IOTLB scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode on
# Shift mode passes the reset pins around both synchronisers. scan_en is left free, so that its paths to the SE pins
# of every scan flop and clock gate are timed, and the scan and functional inputs of each flop are both timed.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, since their Liberty has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Every port at 40% of its clock
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]
set core_budget [expr {ceil(0.40 * 10000)}]
set fab_budget [expr {ceil(0.40 * 10000)}]

# clk_core: translation port (west)
set west_inputs [get_ports -filter "direction == input" xlt_*]
set west_outputs [get_ports -filter "direction == output" xlt_*]
set_input_delay {*}$core -max $core_budget $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $core_budget $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# clk_core: command and completion port (south)
set south_inputs [get_ports -filter "direction == input" {cmd_* cpl_*}]
set south_outputs [get_ports -filter "direction == output" {cmd_* cpl_*}]
set_input_delay {*}$core -max $core_budget $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max $core_budget $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# clk_fab: table-walk port (east)
set east_inputs [get_ports -filter "direction == input" walk_*]
set east_outputs [get_ports -filter "direction == output" walk_*]
set_input_delay {*}$fab -max $fab_budget $east_inputs
set_input_delay {*}$fab -min 0 $east_inputs
set_output_delay {*}$fab -max $fab_budget $east_outputs
set_output_delay {*}$fab -min 0 $east_outputs

# Scan chains, eight on clk_core and the last on clk_fab
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max $fab_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab -max $fab_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[8]}]

# Time the test enables against both clocks, since they reach flops and clock gates of both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$fab -max $fab_budget -add_delay $test_inputs
set_input_delay {*}$fab -min 0 -add_delay $test_inputs
# Bound scan_en against the other domain's clock at the shift period, not at the crossing bound below. The tester
# changes it against both shift clocks, and each domain's SE pins are timed against their own clock's budget above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
# Drop the hold check of those paths, which pair unrelated edges.
set_false_path -hold -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
# Bound the clk_core reference at the clk_fab SE pins in the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
# Drop the hold check of those paths for the same reason.
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]

# Asynchronous resets
set_input_delay {*}$core -max $core_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab -max $fab_budget [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]
# Bound rst_core_n at one clk_core period from the clock edge, of which its 40% budget lies outside the block. The pin is asynchronous to both clocks. In shift mode the pin passes its reset_sync and reaches every flop's reset logic.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# Drop the hold check of rst_core_n, which has no meaning for an asynchronous edge.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_fab_n at one clk_fab period in the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_fab_n]
# Drop the hold check of rst_fab_n for the same reason.
set_false_path -hold -from [get_ports rst_fab_n]

# Crossings between clk_core and clk_fab
# Bound each path from clk_core to clk_fab at 1111 ps. The clocks are asynchronous, and these wires carry the functional mode's bound, which is the tighter one.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Drop the hold check from clk_core to clk_fab, which has no meaning between unrelated edges.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Bound each path from clk_fab to clk_core at the same 1111 ps.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Drop the hold check from clk_fab to clk_core for the same reason.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
