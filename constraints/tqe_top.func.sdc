set core_period 1111
set port_period 2222
set register_period 10000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
foreach port {0 1 2 3} {
  create_clock -name clk_p$port -period $port_period [get_ports clk_p$port]
}
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -setup 66.7 [get_clocks clk_p*]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [all_clocks]

# scheduled offsets
# The pointer table and the four submission-buffer macros are clocked 100 ps ahead of the
# registers, within the 150 ps allowed. Before the tree the offset is a latency on their clock
# pins; the tree then builds it, and the latency is taken off again, because OpenSTA would keep
# it on a propagated clock.
set offset_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "direction == input && name =~ *clk"]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  if {[string match *sq_buffer* [get_full_name $cell]]} {
    lappend offset_pins [get_pins -of_objects $cell -filter "name == clk"]
  }
}
set offset_pins [get_pins $offset_pins]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  unset_clock_latency $offset_pins
} else {
  set_clock_latency -100 $offset_pins
}

# scan enable is 0 in functional mode, so clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation, wider on the macros, whose views are typical only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# clk_p0 to clk_p3: MAC streams, scan chains and resets
foreach port {0 1 2 3} {
  set mac [at_mean_arrival clk_p$port]
  set rx_in [get_ports "p${port}_rx_data* p${port}_rx_sop p${port}_rx_eop p${port}_rx_empty* p${port}_rx_valid"]
  set tx_out [get_ports "p${port}_tx_data* p${port}_tx_sop p${port}_tx_eop p${port}_tx_empty* p${port}_tx_valid"]
  set_input_delay -max 1000 {*}$mac $rx_in
  set_input_delay -min 0 {*}$mac $rx_in
  set_output_delay -max 1000 {*}$mac [get_ports p${port}_rx_ready]
  set_output_delay -min 0 {*}$mac [get_ports p${port}_rx_ready]
  set_output_delay -max 1000 {*}$mac $tx_out
  set_output_delay -min 0 {*}$mac $tx_out
  set_input_delay -max 1000 {*}$mac [get_ports p${port}_tx_ready]
  set_input_delay -min 0 {*}$mac [get_ports p${port}_tx_ready]

  set chain [expr {2 * $port + 1}]
  set_input_delay -max [expr {0.2 * $port_period}] {*}$mac [get_ports "scan_in\[$chain\]"]
  set_input_delay -min 0 {*}$mac [get_ports "scan_in\[$chain\]"]
  set_output_delay -max [expr {0.2 * $port_period}] {*}$mac [get_ports "scan_out\[$chain\]"]
  set_output_delay -min 0 {*}$mac [get_ports "scan_out\[$chain\]"]

  set_input_delay 0 -clock clk_p$port [get_ports rst_p${port}_n]
  # rst_pN_n is asynchronous and reaches only the first stage of the partition's reset
  # synchronizer. Its wire is bounded to one clk_pN period and it has no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports rst_p${port}_n] $port_period
  # rst_pN_n is asynchronous to clk_pN, so it has no hold relation with it
  set_false_path -hold -from [get_ports rst_p${port}_n]
}

# clk_core: back-end submission and completion
set be_out [get_ports {be_sq_data* be_sq_valid be_cq_ready}]
set be_in [get_ports {be_sq_ready be_cq_data* be_cq_valid}]
set_output_delay -max 500 {*}$core $be_out
set_output_delay -min 0 {*}$core $be_out
set_input_delay -max 500 {*}$core $be_in
set_input_delay -min 0 {*}$core $be_in

# clk_core: DMA stream
set dma_out [get_ports {dma_tdata* dma_tkeep* dma_tlast dma_tid* dma_tuser* dma_tvalid}]
set_output_delay -max 450 {*}$core $dma_out
set_output_delay -min 0 {*}$core $dma_out
set_input_delay -max 450 {*}$core [get_ports dma_tready]
set_input_delay -min 0 {*}$core [get_ports dma_tready]

# clk_core: scan chains of the partitions and of the top
set core_chains {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}
set core_chain_outs {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}
set_input_delay -max [expr {0.2 * $core_period}] {*}$core [get_ports $core_chains]
set_input_delay -min 0 {*}$core [get_ports $core_chains]
set_output_delay -max [expr {0.2 * $core_period}] {*}$core [get_ports $core_chain_outs]
set_output_delay -min 0 {*}$core [get_ports $core_chain_outs]

# clk_core: reset
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
# rst_core_n is asynchronous and reaches only the first stages of the top's and the partitions'
# reset synchronizers. Its wire is bounded to one clk_core period and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# rst_core_n is asynchronous to clk_core, so it has no hold relation with it
set_false_path -hold -from [get_ports rst_core_n]

# clk_reg: register port
set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay -max 4000 {*}$register $reg_in
set_input_delay -min 0 {*}$register $reg_in
set_output_delay -max 4000 {*}$register $reg_out
set_output_delay -min 0 {*}$register $reg_out

# clk_reg: scan chain 9
set_input_delay -max [expr {0.2 * $register_period}] {*}$register [get_ports {scan_in[9]}]
set_input_delay -min 0 {*}$register [get_ports {scan_in[9]}]
set_output_delay -max [expr {0.2 * $register_period}] {*}$register [get_ports {scan_out[9]}]
set_output_delay -min 0 {*}$register [get_ports {scan_out[9]}]

# clk_reg: reset
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# rst_reg_n is asynchronous and reaches only the first stage of the register block's reset
# synchronizer. Its wire is bounded to one clk_reg period and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $register_period
# rst_reg_n is asynchronous to clk_reg, so it has no hold relation with it
set_false_path -hold -from [get_ports rst_reg_n]

# crossings
# clk_reg and clk_core are asynchronous. The register request and acknowledge cross through
# two-flop synchronizers, and address, data and read data are held while they are in flight, so
# no path between the clocks has a hold relation. The bound of one clk_core period keeps every
# held word settled before the synchronized handshake that releases it can be seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# clk_core into clk_reg: the acknowledge and the read data, with the same bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
