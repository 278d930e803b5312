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
set placed_area [expr {($cell_area + $scan_area) * $placement_growth}]

# outline
# Heights follow the partition stack; the width gives the top's own area its utilization.
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size fakeram_256x128] column_width
set partitions [instances_of $partition_master]
set partition_count [llength $partitions]
set stack_height [expr {$south_strip + $partition_count * $partition_height + ($partition_count - 1) * $partition_channel + $north_strip}]
set die_height [expr {$row_height * ceil(max($stack_height, $column_height + 2 * ($core_margin + $macro_halo)) / $row_height)}]
set core_height [expr {$die_height - 2 * $core_margin}]
set own_area [expr {($placed_area + $macro_area) / $utilization}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set core_width [expr {($own_area + $partition_count * $partition_width * $partition_height + $keepout_area) / $core_height}]
set west_column_x [expr {$west_strip + $partition_width + $slice_strip}]
set channel [expr {$core_width + 2 * $core_margin - $west_column_x - 2 * $column_width - $east_strip}]
if {$channel < $least_channel} {
  set channel $least_channel
}
set die_width [expr {$site_width * ceil(($west_column_x + 2 * $column_width + $channel + $east_strip) / $site_width)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set channel [expr {$die_width - $west_column_x - 2 * $column_width - $east_strip}]
set east_column_x [expr {$west_column_x + $column_width + $channel}]
set own_core [expr {$core_width * $core_height - $partition_count * $partition_width * $partition_height - $keepout_area}]

set outline [open $reports_dir/floorplan.outline.txt w]
puts $outline [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $outline [format "scan_swap_area_um2 %.1f" $scan_area]
puts $outline [format "expected_placed_area_um2 %.1f" $placed_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "partition_um %.3f x %.3f" $partition_width $partition_height]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "aspect %.2f" [expr {$die_height / $die_width}]]
puts $outline [format "central_channel_um %.2f" $channel]
puts $outline [format "expected_utilization_pct %.1f" [expr {100.0 * ($placed_area + $macro_area) / $own_core}]]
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

# macro columns, pins toward the channel
set column_bottom [expr {($die_height - $column_height) / 2.0}]
foreach {column x orientation} [list $west_column $west_column_x MY $east_column $east_column_x R0] {
  set y $column_bottom
  foreach entry $column {
    lassign $entry master_name pattern
    set inst [find_macro $master_name $pattern]
    place_fixed $inst $x $y $orientation
    set y [expr {$y + [lindex [master_size $master_name] 1]}]
  }
}

# pointer table in the north strip, east of the keep-out, pins toward the core
set keepout_x0 $keepout_from_west
set keepout_x1 [expr {$keepout_from_west + $keepout_width}]
lassign $pointer_table master_name pattern
lassign [master_size $master_name] table_width table_height
place_fixed [find_macro $master_name $pattern] [expr {$keepout_x1 + 2.0}] [expr {$die_height - $north_strip + ($north_strip - $table_height) / 2.0}] MY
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
set clock_east [expr {$west_strip + $partition_width + $slice_strip}]
spread_pins [ordered_ports {clk_* rst_*}] north M7 [expr {$clock_east - 12.0}] $clock_east

# scan on the south edge, beside the partitions' east edges
spread_pins [ordered_ports scan_*] south M5 [expr {$clock_east - 14.0}] $clock_east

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

report_area $reports_dir/floorplan.area.txt $partition_master $keepout_area
save_stage floorplan
