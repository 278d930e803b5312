# outline
# The die is fixed at RTL freeze. The partitions stand on the west, port 0 to the south, and the
# two macro columns to their east with the plan's central channel between them, and the width
# beyond the fixed strips goes to the interface strip. Utilization is judged on the final database:
# the first full layout grew the top's synthesized area with scan by 1.28 to its final cell area,
# mostly in buffers on its 2,180 ports and the nets that cross the die, the tree and hold cells.
set die_width 208.656
set die_height 292.140
set utilization 0.52
set layout_growth 1.28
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
set pointer_table_gap 2.0
set edge_band 6.0
set edge_band_density 50
# height of the band along the topmost partition's north edge (um)
set north_band 6.0
set macro_halo 1.0
# Wires into the pins nearest the gap between two macros of a column run through it, and a gap of
# 1.08 um overflowed on M4 and M6 at global route beside the submission-buffer macros.
set macro_gap 2.16

# The partitions' abstracts block M6 up to their edges, and the top's M6 straps stopped 48 nm short
# of them, under the layer's spacing; the halo keeps the straps clear.
set partition_halo 0.3


# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# The interface slices, the command arbiter's select gates and the transmit queues are drawn to the
# partitions' pins, and without room around each cell they piled up against the half-density band
# at 80 to 107% while the placer's target held elsewhere, and the strip's vertical layers overflowed
# there at global route. Two sites on each side of every cell in global placement, one in
# legalization and a placer that aims its cells' swelling at 85% of the routing capacity keep such
# piles open; with that room counted, a density of 0.62 spreads the cells about as 0.58 did
# without it. Over five draws of the placer these took the overflow from 22 to 75 tracks to 11 to 16
# (runs/top_overflow.rst, third round). The draw is fixed, so that runs repeat.
set place_density 0.62
set place_padding 2
set legal_padding 1
set routability_target 0.85
set place_seed 1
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
# Hold is repaired on the global routes alone, with a margin for the change to extracted wires,
# and the ECO pads only the ends that miss its margin after extraction. The top's own paths see no
# loss in flat timing, so the margins are below the partition's. The ECO's margin covers the
# rerouting of its own cells, which took up to 1.1 ps of hold from the ends at its margin.
set setup_margin 10
set hold_margin 4

# routing
set route_adjustment 0.25
set route_least_slack -20
set reroute_passes 60
set reroute_patience 4
# relief of the last edges over the reserve: rounds, cells tried an edge, setup that a move may cost (ps)
set relief_rounds 4
set relief_cells 20
set relief_setup_loss 5
# most edges over the reserve that the relief takes on
set relief_most_edges 20

# ECO on extracted wires
set eco_setup_margin 5
set eco_hold_margin 6
# the constraints' hold uncertainty, and what the MAC clock pins get on top of it in the ECO's hold
# repair (ps)
set hold_uncertainty 8
set mac_clock_extraction_gap 10

# finishing
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
