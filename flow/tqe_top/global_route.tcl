source flow/common/load.tcl
source flow/common/reports.tcl
source flow/tqe_top/settings.tcl

set ::clock_tree_built 1
load_stage cts
set_placement_padding -global -left $legal_padding -right $legal_padding
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $reports_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slacks $reports_dir/global_route.before_repair.txt

# repair on the global routes, which are redone where cells changed
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
# Inputs launch at the clock's edge at their pins and are captured behind the clock's tree, whose
# global-route estimate came about 30 ps later than its extraction. Repaired here, the MAC inputs
# took six delay cells where four meet hold at both corners, so the ECO repairs their hold on the
# extracted wires instead.
set_false_path -hold -from [all_inputs]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
unset_path_exceptions -hold -from [all_inputs]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt

# The repair's incremental route makes a few passes around the congestion only, and left more
# edges over the reserve than the first route (8 against 3 in T10). Further passes take the route
# back toward the first route's figure. The count of edges is not monotonic from pass to pass
# (35, then 37, then 30 in T41), so the passes go on until four in a row bring no new low.
proc congestion_edges {report} {
  set count 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

set congestion_report $reports_dir/global_route.congestion.rpt
set edges [congestion_edges $congestion_report]
set fewest $edges
set idle 0
for {set pass 1} {$pass <= $reroute_passes && $edges > 0} {incr pass} {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $congestion_report
  set edges [congestion_edges $congestion_report]
  puts "reroute pass $pass: $edges edges over the reserve"
  if {$edges < $fewest} {
    set fewest $edges
    set idle 0
  } elseif {[incr idle] >= $reroute_patience} {
    break
  }
}

# tracks over the reserve in a congestion report, from each edge's comment
proc congestion_tracks {report} {
  set tracks 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*comment: capacity:\d+ usage:\d+ congestion:(\d+)} $line -> over]} {
      incr tracks $over
    } elseif {[string match "*comment:*" $line]} {
      close $channel
      error "congestion report $report: unknown line '$line'"
    }
  }
  close $channel
  return $tracks
}

# The passes end with single tracks over the reserve where every neighbouring edge is as full.
# Cells on the nets through each such edge are moved a little where that relieves it. An edge takes
# up to 16 moves of each of relief_cells cells, at about half a second a trial, so the relief serves
# the last few edges: with more edges over the reserve after the passes (98 on the shared beat
# buses), one round would take hours, and the overflow stands as the passes leave it.
if {$edges <= $relief_most_edges} {
  set relief [relieve_edges $congestion_report $relief_rounds $relief_cells $relief_setup_loss]
} else {
  set relief [dict create overflow [congestion_tracks $congestion_report] edges $edges]
  puts "relief left out: $edges edges over the reserve, more than $relief_most_edges"
}
write_overflow_report $reports_dir/global_route.overflow.txt $relief

estimate_parasitics -global_routing
report_clock_tree $reports_dir/global_route.tree.txt
report_hold_buffers $reports_dir/global_route.hold_buffers.txt
report_area $reports_dir/global_route.area.txt $partition_master [expr {$keepout_width * $keepout_height}]
report_timing_stage global_route

save_stage global_route
