# IOTLB flow constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fab -period 1333 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Leave scan_en free
# Placement and repair then time the scan shift paths too, at the functional periods, which cover the shift mode's. The sign-off func mode holds scan_en low by case analysis, and the shift mode times it from the port.

# Hold test_mode off
# It only selects the reset bypass, which the shift mode bounds at 10 ns. Timed here from the port at 1111 ps it would force a reset tree far faster than either mode needs.
set_case_analysis 0 [get_ports test_mode]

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

# Hold margin on the input ports
# The sign-off modes time each corner in a run of its own and take, at each, the register
# nearest that corner's mean arrival as the ports' reference. The flow loads three corners at
# once, so at_mean_arrival picks one register for all of them, which can sit later than the
# fast corner's mean: on r10 the flow read -2.1 ps of hold on u_fill.pointer_q[216][1] from
# scan_in[1] at FF where sign-off read -12.7 ps. The flow therefore times input hold from
# port_hold_margin before the reference, so that its repair covers the sign-off reference at
# every corner. Only the flow reads this margin; the sign-off modes keep a minimum input
# delay of 0.
set port_hold_margin 15

# clk_core: translation port (west)
set core [at_mean_arrival clk_core]
set west_inputs [get_ports -filter "direction == input" xlt_*]
set west_outputs [get_ports -filter "direction == output" xlt_*]
set_input_delay {*}$core -max 445 $west_inputs
set_input_delay {*}$core -min -$port_hold_margin $west_inputs
set_output_delay {*}$core -max 445 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# clk_core: command and completion port (south)
set south_inputs [get_ports -filter "direction == input" {cmd_* cpl_*}]
set south_outputs [get_ports -filter "direction == output" {cmd_* cpl_*}]
set_input_delay {*}$core -max 555 $south_inputs
set_input_delay {*}$core -min -$port_hold_margin $south_inputs
set_output_delay {*}$core -max 555 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# clk_fab: table-walk port (east)
set fab [at_mean_arrival clk_fab]
set east_inputs [get_ports -filter "direction == input" walk_*]
set east_outputs [get_ports -filter "direction == output" walk_*]
set_input_delay {*}$fab -max 730 $east_inputs
set_input_delay {*}$fab -min -$port_hold_margin $east_inputs
set_output_delay {*}$fab -max 730 $east_outputs
set_output_delay {*}$fab -min 0 $east_outputs

# Scan and test ports at 40% of their clock, eight chains on clk_core and the last on clk_fab
set core_budget [expr {ceil(0.40 * 1111)}]
set fab_budget [expr {ceil(0.40 * 1333)}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_budget $core_scan_in
set_input_delay {*}$core -min -$port_hold_margin $core_scan_in
set_output_delay {*}$core -max $core_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max $fab_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fab -min -$port_hold_margin [get_ports {scan_in[8]}]
set_output_delay {*}$fab -max $fab_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[8]}]

# Scan enable
# scan_en changes only in shift, where both clocks run at 10 ns and its budget is 40% of that. Timed at the
# functional periods its 15,000 loads forced a 2.5 ns buffer chain onto every functional path, so bound it here by
# the shift figure instead: 10 ns less the 4 ns outside the block. The sign-off func mode holds it low by case
# analysis, and the shift mode leaves it free and times it at 10 ns against both clocks.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# Bound scan_en at the shift mode's 6 ns, as the comment above explains.
set_max_delay 6000 -from [get_ports scan_en]

# Asynchronous resets
set_input_delay {*}$core -max $core_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab -max $fab_budget [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]
# Bound rst_core_n at one clk_core period from the clock edge, of which its 40% budget lies outside the block. The pin is asynchronous to both clocks. It enters through its own reset_sync.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# Drop the hold check of rst_core_n, which has no meaning for an asynchronous edge.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_fab_n at one clk_fab period in the same way.
set_max_delay 1333 -ignore_clock_latency -from [get_ports rst_fab_n]
# Drop the hold check of rst_fab_n for the same reason.
set_false_path -hold -from [get_ports rst_fab_n]

# Crossings between clk_core and clk_fab
# Bound each path from clk_core to clk_fab at 1111 ps, the shorter period. The clocks are asynchronous, and only the walk port FIFOs (Gray pointers through sync_2ff, and the words they qualify) and the reset handshake cross, so the bits of a pointer must land within one cycle of either clock and a FIFO word must settle before its pointer is seen.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Drop the hold check from clk_core to clk_fab, which has no meaning between unrelated edges.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Bound each path from clk_fab to clk_core at the same 1111 ps.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Drop the hold check from clk_fab to clk_core for the same reason.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
