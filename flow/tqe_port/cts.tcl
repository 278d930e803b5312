source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/tqe_port/settings.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -default_max_fanout $max_fanout

# trees for clk_core and clk_mac from their pins on the east edge
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement
report_clock_tree $reports_dir/cts.tree.txt
reorder_chains_by_arrival $scan_chains $scan_window $reports_dir/cts.chains.txt

# the constraints again, now with propagated clocks and budgets at the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_dont_use $slvt_cells
estimate_parasitics -placement

repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree $reports_dir/cts.repaired_tree.txt
report_hold_buffers $reports_dir/cts.hold_buffers.txt
report_area $reports_dir/cts.area.txt
report_timing_stage cts

save_stage cts
