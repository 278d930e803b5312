source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/threshold.tcl
source flow/common/macros.tcl
source flow/tqe_top/settings.tcl

# Sign-off wants a buffer between each port and its logic, and a setup repair after the tree took
# the one on dma_tready out in a trial placement. The net between each port and its one buffer is
# held, so that no repair removes or bypasses that buffer; the buffer itself may still be sized.
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "port buffers held: $held"
}

load_stage scan
set_placement_padding -global -left $legal_padding -right $legal_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -default_max_fanout $max_fanout

# The west strip beside the partitions holds the MAC ports' buffers and the hold chains on their
# inputs. Open to global placement, it took 175 of the pointer table's cells beside port 3 in the first
# layout of the shared beat buses, and the ECO then legalized the hold chains of port 3's MAC inputs up
# to 44 um from their pins, with slews up to 409 ps against 320. A blockage keeps the top's own logic
# out of the strip in global placement alone; a soft one kept through legalization pushed 100 of port
# 3's transmit buffers north of the partitions, and their wires overflowed the strip.
set partition_top 0
foreach inst [instances_of $partition_master] {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set west_blockage [odb::dbBlockage_create [ord::get_db_block] 0 0 \
  [expr {int(round($west_strip * [[ord::get_db_tech] getDbUnitsPerMicron]))}] $partition_top]
$west_blockage setSoft
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $routability_target -pad_left $place_padding -pad_right $place_padding \
  -random_seed $place_seed
odb::dbBlockage_destroy $west_blockage
estimate_parasitics -placement
puts "SLVT cap: [limit_slvt_share $slvt_limit_pct] cells to LVT"

# chains of the top's own flops by location, then port buffers and electrical repair
stitch_scan_chains $scan_chains $reports_dir/scan.chains.txt
estimate_parasitics -placement
set_dont_use $slvt_cells
buffer_ports
hold_port_buffers
repair_design_with_scan_enable
global_connect

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_area $reports_dir/place.area.txt $partition_master [expr {$keepout_width * $keepout_height}]
report_timing_stage place
check_setup -verbose > $reports_dir/place.check_setup.txt

save_stage place
# the later stages load the band with the database; the DEF, which cannot hold it, leaves it out
drop_soft_partial_blockages
write_def $build_dir/place.def
write_verilog $build_dir/place.v
