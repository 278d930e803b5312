source flow/common/load.tcl
source flow/common/reports.tcl
source flow/tqe_port/settings.tcl

set ::clock_tree_built 1
load_stage cts
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# a route with overflow stops the stage
global_route -congestion_report_file $reports_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slacks $reports_dir/global_route.before_repair.txt

# repair on the global routes, which are redone where cells changed
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt

# Cells on the nets through each edge still over the reserve are moved a little where that
# relieves it. The moves change the partition's timing views and with them the top's placement.
set relief [relieve_edges $reports_dir/global_route.congestion.rpt $relief_rounds $relief_cells $relief_setup_loss]
write_overflow_report $reports_dir/global_route.overflow.txt $relief

estimate_parasitics -global_routing
report_clock_tree $reports_dir/global_route.tree.txt
report_hold_buffers $reports_dir/global_route.hold_buffers.txt
report_area $reports_dir/global_route.area.txt
report_timing_stage global_route

save_stage global_route
