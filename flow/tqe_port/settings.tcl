# outline
# The core is the placed standard-cell area over the target utilization. Placement adds port
# buffers and repair buffers to the synthesized area, and the scan swap adds its own share,
# which the floorplan computes from the flops.
set utilization 0.58
set placement_growth 1.06
set aspect_ratio [expr {121.7 / 53.0}]
set core_margin 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.66
set max_fanout 24

# one chain per clock domain
set scan_chains {
  {clk_core scan_in[0] scan_out[0]}
  {clk_mac scan_in[1] scan_out[1]}
}
