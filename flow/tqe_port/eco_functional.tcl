source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl
source flow/common/eco_patch.tcl
source flow/tqe_port/settings.tcl

# a dead cell stands in for a new one of its function and drive within this distance (um)
set eco_reuse_radius 10.0
# a new clock gate taps the clock tree this many levels above its nearest flop's leaf
set eco_gate_tap_levels 1

set started [clock seconds]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START_DB)
read_constraints
apply_session
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# patch from the release and new synthesized netlists against this database's own netlist
write_verilog $build_dir/start.v
compute_functional_patch tqe_port $build_dir ss

# new cells are legalized with every other cell locked, and only touched nets are routed again
set before [layout_snapshot]
remove_fillers
drop_route_markers
global_route -start_incremental
set patch [apply_functional_patch $build_dir/patch.tcl $scan_chains]
legalize_changed $before
lassign [clear_changed_wires $before] changed_cells cleared_nets
puts "eco: $changed_cells cells new, moved or resized, $cleared_nets nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt
set route_overflow [reroute_overflow $reports_dir/global_route.congestion.rpt 5]
detailed_route -output_drc $reports_dir/eco.drc.rpt -verbose 1

# Timing and hold on extracted wires, a round at a time while an end misses. Only the ends that
# miss hold are padded, past the margin, so that the shift paths left at the release's slack keep it.
set rounds [repair_on_extraction $eco_setup_margin [hold_padding_options $eco_hold_margin] 3 $reports_dir]
write_overflow_report $reports_dir/global_route.overflow.txt $route_overflow

# fill, checks and the final views
filler_placement $filler_cells
global_connect
check_placement -verbose
set violations [count_route_violations $reports_dir/finish.violations.rpt]
puts "eco: $violations violations"
write_chain_report $scan_chains $reports_dir/eco.chains.txt
report_functional_patch $reports_dir/eco.summary.txt $patch $before $rounds $violations $started

save_stage finish
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
write_sdc $build_dir/final.sdc
report_clock_tree $reports_dir/finish.tree.txt
report_hold_buffers $reports_dir/finish.hold_buffers.txt
report_area $reports_dir/finish.area.txt
report_timing_stage finish
if {$violations > 0} {
  error "the routed patch has $violations violations"
}
