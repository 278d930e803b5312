source flow/common/load.tcl
source flow/common/reports.tcl

# one corner a session, so that arrivals, skew and slews are that corner's alone
set corner $::env(REPORT_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
load_stage finish
read_spef $build_dir/final.spef
report_clock_tree $reports_dir/corner_$corner.tree.txt
report_corner_slacks $reports_dir/corner_$corner.clocks.txt $corner
