source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/macros.tcl
source flow/common/clocks.tcl
source flow/tqe_top/settings.tcl

load_stage place
set_placement_padding -global -left $legal_padding -right $legal_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -default_max_fanout $max_fanout
set block [ord::get_db_block]

# macro clock pins off the nets while the trees are built
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition_master} {
    lappend macros $inst
  }
}
set detached [detach_clock_pins $macros $macro_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macros on the register tree, each through a buffer of its own, the early ones ahead of it
set early {}
foreach entry $early_macros {
  lappend early [find_macro {*}$entry]
}
set root_net [[$block findBTerm clk_core] getNet]
set early_groups {}
foreach inst $macros {
  set iterms {}
  foreach pair $detached {
    lassign $pair iterm net
    if {[$iterm getInst] eq $inst} {
      lappend iterms $iterm
    }
  }
  set offset [expr {[lsearch -exact $early $inst] >= 0 ? $early_offset : 0}]
  set name [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [$inst getName]] _]
  lassign [hang_clock_pins $iterms clk_core $root_net $offset $macro_clock_buffer $name \
    $macro_buffer_delay $offset_tolerance $tap_reach] tap reached target
  puts [format "clock of %s: from %s, %.1f ps against %.1f" [$inst getName] $tap $reached $target]
  if {$offset > 0} {
    lappend early_groups $iterms
  }
}
detailed_placement
estimate_parasitics -placement
report_offsets $reports_dir/cts.offsets.txt clk_core $early_groups
report_clock_tree $reports_dir/cts.tree.txt
reorder_chains_by_arrival $scan_chains $scan_window $reports_dir/cts.chains.txt

# the constraints again, now with propagated clocks and budgets at the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_dont_use $slvt_cells
estimate_parasitics -placement

# Hold is repaired once, on the global routes. A repair here on placement estimates padded the same
# shift links that the global-route repair padded again under its margin, 7,372 cells in all.
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_offsets $reports_dir/cts.repaired_offsets.txt clk_core $early_groups
report_clock_tree $reports_dir/cts.repaired_tree.txt
report_hold_buffers $reports_dir/cts.hold_buffers.txt
report_area $reports_dir/cts.area.txt $partition_master [expr {$keepout_width * $keepout_height}]
report_timing_stage cts

save_stage cts
