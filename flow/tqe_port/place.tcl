source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/threshold.tcl
source flow/tqe_port/settings.tcl

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -default_max_fanout $max_fanout
set_placement_padding -masters [get_lib_cells $padded_cells] -left $cell_padding -right $cell_padding

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
puts "SLVT cap: [limit_slvt_share $slvt_limit_pct] cells to LVT"

# chains by location, then port buffers and electrical repair; scan_en gets its buffer tree here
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
report_area $reports_dir/place.area.txt
report_timing_stage place
check_setup -verbose > $reports_dir/place.check_setup.txt

save_stage place
write_def $build_dir/place.def
write_verilog $build_dir/place.v
