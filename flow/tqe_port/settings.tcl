# outline
# The outline is fixed at RTL freeze, and utilization is judged on the final database. The first
# full layout grew the synthesized area with scan by 1.09 to its final cell area, in port and repair
# buffers, the tree and hold cells.
set die_width 111.672
set die_height 49.950
set utilization 0.58
set layout_growth 1.09
set core_margin 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
# The CRC trees map to dense clusters of full adders, whose pins crowded M2, M4 and M6 over them
# by a track at global route. Two sites on each side of these cells spread the clusters enough;
# one site left two edges a track over.
set place_density 0.66
set max_fanout 24
set padded_cells {FAx1_ASAP7_75t_*}
set cell_padding 2

# one chain per clock domain
set scan_chains {
  {clk_core scan_in[0] scan_out[0]}
  {clk_mac scan_in[1] scan_out[1]}
}

# clock tree
# LVT buffers keep the tree off the SLVT count. The slew aim leaves room under the sign-off limit
# on clock pins at the typical corner, and the skew bound keeps the port registers together.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 55

# timing repair
# Hold keeps a margin for the flat timing of the top, which reads a partition's hold a few
# picoseconds worse than the partition alone. Most ends that take padding are scan shift paths
# between neighbouring flops, which meet hold by 5 to 15 ps unpadded: at 12 ps of margin they took
# 6.3% of the cell area in hold cells, against a budget of 8%.
set setup_margin 10
set hold_margin 10

# routing
# The global router keeps a quarter of each layer's tracks in hand for the detailed router, and
# detailed routing starts only from global routes whose setup slack is no worse than this.
set route_adjustment 0.25
set route_least_slack -20
# relief of the last edges over the reserve: rounds, cells tried an edge, setup that a move may cost (ps)
set relief_rounds 4
set relief_cells 20
set relief_setup_loss 5

# ECO on extracted wires
# Sign-off extracts again and the top times the partition flat, a few picoseconds worse for hold.
set eco_setup_margin 5
set eco_hold_margin 8

# finishing
# Each threshold's rows take fillers of that threshold, whose implant matches.
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
