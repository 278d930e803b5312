source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/threshold.tcl
source flow/tqe_top/settings.tcl

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -default_max_fanout $max_fanout

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
puts "SLVT cap: [limit_slvt_share $slvt_limit_pct] cells to LVT"

# chains of the top's own flops by location, then port buffers and electrical repair
stitch_scan_chains $scan_chains $reports_dir/scan.chains.txt
estimate_parasitics -placement
set_dont_use $slvt_cells
buffer_ports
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
write_def $build_dir/place.def
write_verilog $build_dir/place.v
