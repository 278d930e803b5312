source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/clock_rule.tcl
source flow/tqe_top/settings.tcl

# the released top, routed and filled
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_FROM)
read_constraints
apply_session
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# The global-route stage's relief took the tree's rule off one net: the root of the clk_core branch
# behind the merge lane's clock gate, whose level-two buffer stands under the VDD strap on M8 at the
# west macro column's east edge. There the column's via pads leave two M6 tracks, and the rule
# counts the net as three. Rerouted with the rule, the net crosses the column on M6 clear of the
# strap and goes down through the strap's band on M7.
set rule [$block findNonDefaultRule CTS_NDR_0]
set net [$block findNet clknet_0__19920_]
if {$rule eq "NULL" || $net eq "NULL"} {
  error "the released database has no rule CTS_NDR_0 or no net clknet_0__19920_"
}
if {[$net getNonDefaultRule] ne "NULL"} {
  error "clknet_0__19920_ already carries [[$net getNonDefaultRule] getName]"
}

# The route leaves its congestion markers in the database, and writes the report only where it
# has some. An earlier route's markers are dropped first, so that those left after it are its own.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_report $reports_dir/clock_rule.congestion.rpt
file delete $congestion_report

global_route -start_incremental
$net setNonDefaultRule $rule
odb::dbWire_destroy [$net getWire]
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [dict create overflow 0 edges 0]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  set overflow [congestion_report_overflow $congestion_report]
}
write_overflow_report $reports_dir/clock_rule.overflow.txt $overflow
if {[dict get $overflow overflow] > 0} {
  error "global route with the rule: [dict get $overflow overflow] tracks over the reserve"
}

detailed_route -output_drc $reports_dir/clock_rule.drc.rpt -verbose 1
set violations [count_route_violations $reports_dir/clock_rule.violations.rpt]
puts "clock rule: $violations violations"
if {$violations > 0} {
  error "$violations route violations, see $reports_dir/clock_rule.violations.rpt"
}

set short [report_net_rule $reports_dir/clock_rule.spacing.txt $net]
if {$short > 0} {
  error "clknet_0__19920_ is nearer its neighbours than the rule's spacing on $short layers"
}

# written before extraction, which drops the router's patches
save_stage clock_rule

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_sink_slacks $reports_dir/clock_rule.slack.txt [clock_net_sinks $net] $corners
report_timing_stage clock_rule
