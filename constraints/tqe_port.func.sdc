set core_period 1111
set mac_period 2222

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mac -period $mac_period [get_ports clk_mac]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -setup 66.7 [get_clocks clk_mac]
set_clock_uncertainty -hold 8 [all_clocks]

# Ideal clocks until the tree is built; the flow sources this file again after the tree with
# clock_tree_built set, which also moves the port budgets onto the registers' mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable is 0 in functional mode, so clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mac [at_mean_arrival clk_mac]

# clk_mac: receive stream
set mac_budget [expr {0.5 * $mac_period}]
set mac_rx_in [get_ports {mac_rx_data* mac_rx_sop mac_rx_eop mac_rx_empty* mac_rx_valid}]
set_input_delay -max $mac_budget {*}$mac $mac_rx_in
set_input_delay -min 0 {*}$mac $mac_rx_in
set_output_delay -max $mac_budget {*}$mac [get_ports mac_rx_ready]
set_output_delay -min 0 {*}$mac [get_ports mac_rx_ready]

# clk_mac: transmit stream
set mac_tx_out [get_ports {mac_tx_data* mac_tx_sop mac_tx_eop mac_tx_empty* mac_tx_valid}]
set_output_delay -max $mac_budget {*}$mac $mac_tx_out
set_output_delay -min 0 {*}$mac $mac_tx_out
set_input_delay -max $mac_budget {*}$mac [get_ports mac_tx_ready]
set_input_delay -min 0 {*}$mac [get_ports mac_tx_ready]

# clk_mac: scan chain 1
set_input_delay -max [expr {0.5 * $mac_period}] {*}$mac [get_ports {scan_in[1]}]
set_input_delay -min 0 {*}$mac [get_ports {scan_in[1]}]
set_output_delay -max [expr {0.5 * $mac_period}] {*}$mac [get_ports {scan_out[1]}]
set_output_delay -min 0 {*}$mac [get_ports {scan_out[1]}]

# clk_mac: reset
set_input_delay 0 -clock clk_mac [get_ports rst_mac_n]
# rst_mac_n is asynchronous and only reaches the first stage of its two-flop synchronizer. Its
# wire is bounded to half a clk_mac period and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_mac_n] [expr {0.5 * $mac_period}]
# rst_mac_n is asynchronous to clk_mac, so it has no hold relation with it
set_false_path -hold -from [get_ports rst_mac_n]

# clk_core: command IU, write data and transmit requests, to and from the top's register slices
set slice_budget [expr {0.25 * $core_period}]
set slice_out [get_ports {cmd_data* cmd_last cmd_error cmd_valid wrd_data* wrd_empty* wrd_first wrd_last wrd_error wrd_tag* wrd_oxid* wrd_sid* wrd_offset* wrd_valid txr_ready}]
set slice_in [get_ports {cmd_ready wrd_ready txr_data* txr_last txr_valid}]
set_output_delay -max $slice_budget {*}$core $slice_out
set_output_delay -min 0 {*}$core $slice_out
set_input_delay -max $slice_budget {*}$core $slice_in
set_input_delay -min 0 {*}$core $slice_in

# clk_core: configuration and status, to and from the register block
set register_budget [expr {0.35 * $core_period}]
set_input_delay -max $register_budget {*}$core [get_ports cfg_fcid*]
set_input_delay -min 0 {*}$core [get_ports cfg_fcid*]
set_output_delay -max $register_budget {*}$core [get_ports sts_*]
set_output_delay -min 0 {*}$core [get_ports sts_*]

# clk_core: scan chain 0
set_input_delay -max [expr {0.5 * $core_period}] {*}$core [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$core [get_ports {scan_in[0]}]
set_output_delay -max [expr {0.5 * $core_period}] {*}$core [get_ports {scan_out[0]}]
set_output_delay -min 0 {*}$core [get_ports {scan_out[0]}]

# clk_core: reset
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
# rst_core_n is asynchronous and only reaches the first stage of its two-flop synchronizer. Its
# wire is bounded to half a clk_core period and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [expr {0.5 * $core_period}]
# rst_core_n is asynchronous to clk_core, so it has no hold relation with it
set_false_path -hold -from [get_ports rst_core_n]

# crossings
# clk_mac and clk_core are asynchronous. Every path between them ends in a two-flop synchronizer
# or in the read register of a FIFO word that a synchronized pointer releases, so it has no hold
# relation. The bound of one clk_core period keeps the skew between the one-step pointer bits, and
# the FIFO word's settling time, under one cycle of the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core] $core_period
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
# clk_core into clk_mac: the same bound for the transmit FIFO and the flush handshake
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac] $core_period
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
