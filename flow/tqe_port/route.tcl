source flow/common/load.tcl
source flow/common/reports.tcl
source flow/tqe_port/settings.tcl

set ::clock_tree_built 1
load_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed routing only from global routes that nearly meet setup
estimate_parasitics -global_routing
set worst [get_property [lindex [find_timing_paths -path_delay max -corner ss] 0] slack]
if {$worst < $route_least_slack} {
  error "setup slack of $worst ps on the global routes is under $route_least_slack ps"
}

detailed_route -output_drc $reports_dir/route.drc.rpt -verbose 1
set violations [count_route_violations $reports_dir/route.violations.rpt]
puts "route: $violations violations"

# the database and its DEF are written before extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_tree $reports_dir/route.tree.txt
report_timing_stage route
