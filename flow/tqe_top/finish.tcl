source flow/common/load.tcl
source flow/common/reports.tcl
source flow/tqe_top/settings.tcl

set ::clock_tree_built 1
load_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill every gap in the rows; fillers have no signal pins, so the wires stay as routed
filler_placement $filler_cells
global_connect
check_placement -verbose
set violations [count_route_violations $reports_dir/finish.violations.rpt]
puts "finish: $violations violations"

# The band along the topmost partition's north edge is soft and partial at once, which a DEF
# cannot hold. With every cell placed it has no further use, and it is dropped from the final
# database.
drop_soft_partial_blockages

# layout for sign-off and the GDS, written before extraction
save_stage finish
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
write_sdc $build_dir/final.sdc
report_clock_tree $reports_dir/finish.tree.txt
report_hold_buffers $reports_dir/finish.hold_buffers.txt
report_area $reports_dir/finish.area.txt $partition_master [expr {$keepout_width * $keepout_height}]
report_timing_stage finish
