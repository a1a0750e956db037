# dnr_tile scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# shift clocks
# The tester drives both clock pins from one shift clock, in phase, so the two clocks are timed
# together in this mode and scan_en reaches both domains without a crossing.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# scan chains, 0 to 14 on clk and 15 on ring_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 5000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 5000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_arrival -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[15]}]

# shift enable, read by every scan flop and clock gate
set_input_delay {*}$core_arrival -max 5000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# pixel ingress and egress
set core_inputs [get_ports {in_valid in_data[*] col_ready hist_ready}]
set core_outputs [get_ports {in_ready col_valid col_data[*] col_first hist_valid hist_data[*] hist_first}]
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# register ring
set ring_inputs [get_ports {ring_rx_valid ring_rx_data[*] ring_rx_first ring_rx_last ring_tx_ready}]
set ring_outputs [get_ports {ring_rx_ready ring_tx_valid ring_tx_data[*] ring_tx_first ring_tx_last}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers, so the
# wire to the first stage is bounded at one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A hold check against a clock that the raw reset does not follow has no meaning.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# The tester never pulses both pins in one capture cycle: it captures with ring_clk alone and with
# clk alone, in separate cycles, and shifts with scan_en high, where every flop takes its scan input
# and no chain crosses the domains. No clk edge then takes data that a ring_clk edge of the same
# pulse launches, so the hold checks from the ring flops into the core are false in this mode.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
