# outline
# The partitions stand on the west, port 0 to the south, and the two macro columns to their east
# with the plan's central channel between them. The die keeps the outline's aspect, and the width
# that the top's own area needs beyond the fixed strips goes to the interface strip.
# Placement grows the top's cells by about a fifth, mostly buffers on its 2,180 ports and on the
# nets that cross the die; the first placement measured 1.22.
set utilization 0.52
set aspect_ratio 1.4
set placement_growth 1.22
set core_margin 1.08
set west_strip 5.0
set south_strip 2.0
set partition_channel 4.0
set least_north_strip 36.0
set least_slice_strip 6.0
set channel 13.4
set east_strip 5.0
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
# macros abutting in a column left the wires into the pins nearest their common edge 18 nm from
# the other macro's obstruction
set macro_gap 1.08

# The partitions' abstracts block M6 up to their edges, and the top's M6 straps stopped 48 nm short
# of them, under the layer's spacing; the halo keeps the straps clear.
set partition_halo 0.3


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

# clock tree
# The macros' clock pins come off before the tree and are hung on the register tree after it, so
# that the tree builder does not give them a tree of their own. Each macro gets a buffer that taps
# the tree near it where its pins reach the registers' mean arrival, and the pointer table and the
# four submission-buffer macros tap it earlier by the offset.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 55
set macro_clock_pins {clk rclk wclk}
set early_macros {
  {fakeregfile_128x64 {ptr_table}}
  {fakeram_256x128 {sq_buffer.*g_macro\[0\]}}
  {fakeram_256x128 {sq_buffer.*g_macro\[1\]}}
  {fakeram_256x128 {sq_buffer.*g_macro\[2\]}}
  {fakeram_256x128 {sq_buffer.*g_macro\[3\]}}
}
set early_offset 100
set offset_tolerance 8
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_buffer_delay 25
set tap_reach 70

# timing repair
# Each repair pads hold at every end under its margin, so ends left at the margin by one stage
# are padded again by the next for a picosecond of wire. The margin is kept below the partition's,
# since the top's own paths see no flat-timing loss, and the ECO pads only the ends that miss its
# smaller margin: at 10 and 8 ps the ECO alone added 4,300 hold cells for 0.1 ps.
set setup_margin 10
set hold_margin 8

# routing
set route_adjustment 0.25
set route_least_slack -20

# ECO on extracted wires
set eco_setup_margin 5
set eco_hold_margin 4

# finishing
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
