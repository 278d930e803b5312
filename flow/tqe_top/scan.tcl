source flow/common/load.tcl
source flow/common/scan.tcl
source flow/tqe_top/settings.tcl

load_stage pdn

set swapped [swap_scan_flops]
set gates [check_clock_gate_enables]
global_connect

set out [open $reports_dir/scan.swap.txt w]
puts $out "scan_flops $swapped"
puts $out "clock_gates $gates"
close $out
puts "scan swap: $swapped flops, $gates clock gates on $scan_enable_port"

save_stage scan
