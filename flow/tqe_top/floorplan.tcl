source flow/common/load.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/macros.tcl
source flow/common/reports.tcl
source flow/tqe_top/settings.tcl

load_netlist $::env(NETLIST)

# areas from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[$master getName] ne $partition_master} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + double([[$db findMaster $twin] getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set final_area [expr {($cell_area + $scan_area) * $layout_growth}]

# outline
# The die is fixed at RTL freeze. The partitions, the macro columns, the channel and the edge
# strips have fixed widths, and the width left beyond them widens the interface strip east of the
# partitions. The partition stack stands on the south strip, and the north strip takes the height
# above it.
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size fakeram_256x128] column_width
set partitions [instances_of $partition_master]
set partition_count [llength $partitions]
set keepout_area [expr {$keepout_width * $keepout_height}]
set partitions_area [expr {$partition_count * $partition_width * $partition_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

set slice_strip [expr {$die_width - $west_strip - $partition_width - 2 * $column_width - $channel - $east_strip}]
if {$slice_strip < $least_slice_strip} {
  error "a die $die_width um wide leaves [format %.2f $slice_strip] um for the interface strip"
}
set stack_height [expr {$south_strip + $partition_count * $partition_height + ($partition_count - 1) * $partition_channel}]
set north_strip [expr {$die_height - $stack_height}]
if {$north_strip < $least_north_strip} {
  error "a die $die_height um tall leaves [format %.2f $north_strip] um for the north strip"
}
if {$die_height < $column_height + 3 * $macro_gap + 2 * ($core_margin + $macro_halo)} {
  error "a die $die_height um tall does not hold the $column_height um macro columns"
}
set west_column_x [expr {$site_width * round(($west_strip + $partition_width + $slice_strip) / $site_width)}]
set east_column_x [expr {$site_width * round(($west_column_x + $column_width + $channel) / $site_width)}]
set own_core [expr {$core_width * $core_height - $partitions_area - $keepout_area}]
set expected_utilization [expr {($final_area + $macro_area) / $own_core}]

set outline [open $reports_dir/floorplan.outline.txt w]
puts $outline [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $outline [format "scan_swap_area_um2 %.1f" $scan_area]
puts $outline [format "expected_final_area_um2 %.1f" $final_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "partition_um %.3f x %.3f" $partition_width $partition_height]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "aspect %.2f" [expr {$die_height / $die_width}]]
puts $outline [format "own_core_um2 %.1f" $own_core]
puts $outline [format "interface_strip_um %.2f" $slice_strip]
puts $outline [format "central_channel_um %.2f" $channel]
puts $outline [format "north_strip_um %.2f" $north_strip]
puts $outline [format "expected_utilization_pct %.1f" [expr {100.0 * $expected_utilization}]]
close $outline

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions stacked from the south, port 0 first
set index 0
foreach inst $partitions {
  set y [expr {$south_strip + $index * ($partition_height + $partition_channel)}]
  place_fixed $inst $west_strip $y R0
  incr index
}

# The channels between partitions carry the wires that leave the partitions' east edges near their
# corners; top cells placed there crowded M2, M4 and M6 at global route, so the channels get no rows,
# from the west edge of the core on. Cells that the placer had set at a channel's west end (183 in
# T20) had nets to the strips east and north, which ran through the channel and up the west margin and
# overflowed both at global route (T20, T21).
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set low_box [$lower getBBox]
  set high_box [$upper getBBox]
  cut_rows 0 [expr {double([$low_box yMax]) / $dbu}] \
    [expr {double([$low_box xMax]) / $dbu + $macro_halo}] [expr {double([$high_box yMin]) / $dbu}]
}

# macro columns, pins toward the channel, with a gap between macros for the wires into their
# outermost pins
set column_span [expr {$column_height + ([llength $west_column] - 1) * $macro_gap}]
set column_bottom [expr {$row_height * round(($die_height - $column_span) / 2.0 / $row_height)}]
foreach {column x orientation} [list $west_column $west_column_x MY $east_column $east_column_x R0] {
  set y $column_bottom
  foreach entry $column {
    lassign $entry master_name pattern
    set inst [find_macro $master_name $pattern]
    place_fixed $inst $x $y $orientation
    set y [expr {$y + [lindex [master_size $master_name] 1] + $macro_gap}]
  }
}

# The pointer table takes the north-east corner of the north strip, against the core's north edge
# and beside the west column, with its pins facing west. Its update logic then spreads west into
# the strip toward the register block, the arbiter's arrivals come from the channel east of it,
# and its early clock taps the trunk near the clock pins.
# Its pins are 24 nm squares 144 nm apart in one column on M4. Where an M5 track runs over that
# column, the router stacks the pins' access vias on it and breaks V5 spacing (314 violations on
# the first try), so the column is set between two M5 tracks.
set keepout_x0 $keepout_from_west
set keepout_x1 [expr {$keepout_from_west + $keepout_width}]
lassign $pointer_table master_name pattern
lassign [master_size $master_name] table_width table_height
set table_x [expr {$site_width * floor(($west_column_x - $pointer_table_gap - $table_width) / $site_width)}]
set table_x [pins_between_tracks $table_x $master_name M5 -1]
set table_y [expr {$row_height * floor(($die_height - $core_margin - $table_height) / $row_height)}]
place_fixed [find_macro $master_name $pattern] $table_x $table_y R0
check_macros_placed

keep_out $keepout_x0 [expr {$die_height - $keepout_height}] $keepout_x1 $die_height $keepout_layers
cut_rows $keepout_x0 [expr {$die_height - $keepout_height}] $keepout_x1 $die_height

# pins
# MAC streams on the west edge, level with the partition pins that they feed
foreach port [ordered_ports {p*_rx_* p*_tx_*}] {
  set net [[$block findBTerm $port] getNet]
  set along ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set box [$iterm getBBox]
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {$along eq ""} {
    error "$port reaches no partition pin"
  }
  place_pin_at $port west M4 $along
}

# register port west of the keep-out, clocks and resets east of it near the partitions' east edges
spread_pins [ordered_ports reg_*] north M5 $core_margin [expr {$keepout_x0 - 1.0}]
set partition_east [expr {$west_strip + $partition_width}]
spread_pins [ordered_ports {clk_* rst_*}] north M7 $partition_east [expr {$partition_east + 12.0}]

# scan on the south edge, beside the partitions' east edges
spread_pins [ordered_ports scan_*] south M5 $partition_east [expr {$partition_east + 14.0}]

# back-end and DMA on the east edge: completions opposite the completion buffer, the DMA stream
# opposite the merge, submissions opposite the submission-buffer read register
set third [expr {($die_height - 2 * $core_margin) / 3.0}]
set lower [expr {$core_margin + $third}]
set upper [expr {$core_margin + 2 * $third}]
spread_pins [ordered_ports be_cq_*] east M4 $core_margin $lower
spread_pins [ordered_ports dma_*] east M4 $lower $upper
spread_pins [ordered_ports be_sq_*] east M4 $upper [expr {$die_height - $core_margin}]
check_pins_placed

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The first 6 um east of each partition carry the turns of its interface wires from M6 pins to
# the slices, beside the clock trunks, and at the full placement density they overflowed the
# vertical layers there at global route. Cells are held to half density in that band, which starts
# past the end caps of the rows at the partition's halo.
set end_cap_width [lindex [master_size $tap_master] 0]
foreach inst $partitions {
  set box [$inst getBBox]
  set band_x0 [expr {[$box xMax] + int(round(($macro_halo + 2 * $end_cap_width) * $dbu))}]
  set band [odb::dbBlockage_create $block $band_x0 [$box yMin] [expr {[$box xMax] + int(round($edge_band * $dbu))}] [$box yMax]]
  $band setMaxDensity $edge_band_density
}

# Port 3's interface wires from its east-edge pins turn round its north-east corner into the
# north strip. With the strip's cells at full density against that edge, the gcell row that the
# partition's north edge crosses carried 18 nets over 14 tracks (T13). Cells are held to half
# density, as a soft limit, in a band along the topmost partition's north edge and its east band.
set top_partition [lindex [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] yMax]}]] end 0]
set box [$top_partition getBBox]
set band [odb::dbBlockage_create $block [$box xMin] [$box yMax] \
  [expr {[$box xMax] + int(round($edge_band * $dbu))}] [expr {[$box yMax] + int(round($north_band * $dbu))}]]
$band setMaxDensity $edge_band_density
$band setSoft

report_area $reports_dir/floorplan.area.txt $partition_master $keepout_area
save_stage floorplan
