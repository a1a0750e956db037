# dnr_tile functional mode (ps, fF)

source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is tied low by the tester outside scan shift, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# pixel ingress
set ingress_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_arrival -max 425 $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max 425 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports in_ready]

# color egress
set color_outputs [get_ports {col_valid col_data[*] col_first}]
set_output_delay {*}$core_arrival -max 375 $color_outputs
set_output_delay {*}$core_arrival -min 0 $color_outputs
set_input_delay {*}$core_arrival -max 375 [get_ports col_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports col_ready]

# history egress
set history_outputs [get_ports {hist_valid hist_data[*] hist_first}]
set_output_delay {*}$core_arrival -max 375 $history_outputs
set_output_delay {*}$core_arrival -min 0 $history_outputs
set_input_delay {*}$core_arrival -max 375 [get_ports hist_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports hist_ready]

# register ring
set ring_inputs [get_ports {ring_rx_valid ring_rx_data[*] ring_rx_first ring_rx_last ring_tx_ready}]
set ring_outputs [get_ports {ring_rx_ready ring_tx_valid ring_tx_data[*] ring_tx_first ring_tx_last}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# scan ports
# They carry no data in this mode, but the chain ends stay timed at half a period so that no
# port is left without a delay. Chain 15 holds the ring_clk flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 471 [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 471 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_arrival -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers, so the
# wire to the first stage is bounded at one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A hold check against a clock that the raw reset does not follow has no meaning.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# clk and ring_clk meet only at two-flop synchronizers and at handshakes whose data is held
# until the request has passed a synchronizer. One core period bounds each crossing, so the
# data has settled before the synchronized request samples it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
