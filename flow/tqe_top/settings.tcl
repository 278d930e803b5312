# outline
# The partitions stand on the west, port 0 to the south, and the two macro columns to their east.
# The central channel takes the width that brings the top's own area to the target utilization.
# Placement grows the top's cells by about a fifth, mostly buffers on its 2,180 ports and on the
# nets that cross the die; the first placement measured 1.22.
set utilization 0.52
set placement_growth 1.22
set core_margin 1.08
set west_strip 5.0
set south_strip 2.0
set partition_channel 4.0
set north_strip 36.0
set slice_strip 6.0
set east_strip 5.0
set least_channel 9.0
set column_height 252.0

# keep-out for the process monitor and thermal sensor, on the north edge
set keepout_width 30.0
set keepout_height 30.0
set keepout_from_west 60.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# macros, found by master and instance path (regular expressions), from south to north
# The submission-buffer macros face each other across the channel in the north two thirds; the
# tracker macros face the completion buffer in the south third, where the response builder reads both.
set partition_master tqe_port
set west_column {
  {fakeram_256x64 {tracker.*u_row}}
  {fakeram_256x64 {tracker.*u_length}}
  {fakeram_256x128 {sq_buffer.*g_macro\[0\]}}
  {fakeram_256x128 {sq_buffer.*g_macro\[1\]}}
}
set east_column {
  {fakeram_256x128 {cq_buffer}}
  {fakeram_256x128 {sq_buffer.*g_macro\[2\]}}
  {fakeram_256x128 {sq_buffer.*g_macro\[3\]}}
}
set pointer_table {fakeregfile_128x64 {ptr_table}}
set macro_halo 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
set max_fanout 24

# chains of the top's own flops; the partitions' chains are wired in the RTL
set scan_chains {
  {clk_core scan_in[8] scan_out[8]}
  {clk_reg scan_in[9] scan_out[9]}
}
