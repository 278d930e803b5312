source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/tqe_top/settings.tcl

set ::clock_tree_built 1
load_stage route
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slacks $reports_dir/eco.before.txt

# repair on extracted wires; changed cells are legalized around the rest, which stays
set before [layout_snapshot]
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $eco_setup_margin

# Sign-off's extraction makes the long clock wires to the partitions' MAC clock pins slower than this
# stage's does (T35: 94.9 against 87.1 ps at port 0's pin at FF), so the partitions' MAC inputs are
# held to a wider margin by more uncertainty at those pins while hold is repaired.
set mac_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk_mac"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $mac_clock_extraction_gap}] $mac_clock_pins
unset_dont_use $hold_cells
repair_timing -hold {*}[hold_missed_options $eco_hold_margin]
set_dont_use $hold_cells
unset_clock_uncertainty -hold $mac_clock_pins
legalize_changed $before
lassign [clear_changed_wires $before] changed_cells cleared_nets
puts "eco: $changed_cells cells new, moved or resized, $cleared_nets nets to route again"
global_route -end_incremental

if {$changed_cells > 0} {
  detailed_route -output_drc $reports_dir/eco.drc.rpt -verbose 1
}
set violations [count_route_violations $reports_dir/eco.violations.rpt]
puts "eco: $violations violations"
check_placement -verbose
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_tree $reports_dir/eco.tree.txt
report_hold_buffers $reports_dir/eco.hold_buffers.txt
report_area $reports_dir/eco.area.txt $partition_master [expr {$keepout_width * $keepout_height}]
report_timing_stage eco
