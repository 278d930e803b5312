source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl
source flow/common/eco_patch.tcl
source flow/tqe_top/settings.tcl

# No dead cell stands in for a new one at the top (radius 0). With a radius of 10 um (E8) the patch
# reused 1,310 of 2,848 dead cells, but the repair then changed 3,303 cells in its first round and
# the stage ended at +0.7 ps setup and +3.4 ps hold, below its margins, with 3,792 cells added
# against 4,543: still over the ECO's budget, and thinner where the top is thinnest.
set eco_reuse_radius 0
# A new clock gate taps the tree one level above its nearest flop's leaf. There its 72 flops arrive
# at 503 ps at SS behind an ICGx4 (E11), 142 ps after the earliest of clk_core's registers against
# the skew limit of 80 ps. Three levels up (E12), the repair rounds' detailed routes ended with
# 3,051 violations, whose cause is not found, so the tap stays where the routes were clean.
set eco_gate_tap_levels 1
# the cell of the ECO's new clock gates, once timing is repaired (see below)
set eco_clock_gate_cell ICGx4_ASAP7_75t_R

set started [clock seconds]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START_DB)
read_constraints
apply_session
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_placement_padding -global -left $legal_padding -right $legal_padding

# patch from the release and new synthesized netlists against this database's own netlist
write_verilog $build_dir/start.v
compute_functional_patch tqe_top $build_dir ss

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

# timing and hold on extracted wires, a round at a time while an end misses
set rounds [repair_on_extraction $eco_setup_margin [hold_missed_options $eco_hold_margin] 6 $reports_dir]
# Sign-off's own extraction read one new pin's slew 1% over the limit (0.3237 against 0.32 ns, S36)
# where the stage's timing saw none, so a last repair of slew and load keeps a margin below it.
set eco_slew_margin 10
set before_design [layout_snapshot]
global_route -start_incremental

# The branch buffers under the new clock gate go up one size once timing is repaired: under the
# smallest, one clock pin read 61.3 ps of slew at TT against the limit of 60 (S37). Sized so from
# the start, the repair rounds took another course and ended at -51.3 ps (E5).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_clock_buffer_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  }
}
# The new clock gate drives its six branch buffers, which stand as far apart as its 72 flops, and the
# repair leaves clock nets alone: under ICGx1 their inputs read 404 ps of slew at SS against the
# limit of 320 (S40, S42). The release's gates drive a tree root beside them; this one drives the
# branch buffers itself, so it goes up to the drive of four.
set gates_sized 0
foreach name [dict get $patch added] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [eco_master $eco_clock_gate_cell]
    incr gates_sized
  }
}
if {$gates_sized != [llength [lsearch -all [dict get $patch added] *gate*]]} {
  error "sized $gates_sized new clock gates, but the patch added [llength [lsearch -all [dict get $patch added] *gate*]]"
}
catch {unset_case_analysis [get_ports $scan_enable_port]}
repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
read_constraints
set_dont_use $slvt_cells
legalize_changed $before_design
lassign [clear_changed_wires $before_design] resized cleared
puts "eco electrical: $resized cells new or resized, $cleared nets to route again"
drop_route_markers
global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt
if {$resized > 0} {
  detailed_route -output_drc $reports_dir/eco.electrical.drc.rpt -verbose 1
}

# Sign-off times the partitions by their views on an extraction of its own. It read a scan input
# into port 1's pin at -1.3 ps hold (S40) where this stage read every clk_p1 end at +8.0 ps or
# more, and a MAC input into port 0's pin at +1.4 ps (S38) where the stage read +6.4 ps. The ends
# that the MAC clocks capture at the top are those inputs into the partitions' pins, so they are
# padded once more with 12 ps added to the constraints' 8 ps of hold uncertainty, which leaves the
# stage's margin plus 12 ps on them. The constraints are read again afterwards.
set eco_partition_hold_extra 12
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before_hold [layout_snapshot]
global_route -start_incremental
set_clock_uncertainty -hold [expr {8 + $eco_partition_hold_extra}] [get_clocks {clk_p0 clk_p1 clk_p2 clk_p3}]
unset_dont_use $hold_cells
repair_timing -hold {*}[hold_missed_options $eco_hold_margin]
set_dont_use $hold_cells
read_constraints
set_dont_use $slvt_cells
legalize_changed $before_hold
lassign [clear_changed_wires $before_hold] padded cleared
puts "eco partition inputs: $padded cells new or resized, $cleared nets to route again"
drop_route_markers
global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt
set hold_overflow [reroute_overflow $reports_dir/global_route.congestion.rpt 5]
if {[dict get $hold_overflow overflow] > 0} {
  set ::route_overflow $hold_overflow
}
if {$padded > 0} {
  detailed_route -output_drc $reports_dir/eco.partition_hold.drc.rpt -verbose 1
}

if {[info exists ::route_overflow]} {
  set route_overflow $::route_overflow
}

# Relief on the ECO's own cells: every cell of the release database is locked, and relief moves no
# locked cell. The moved cells' nets are then routed again in detail.
if {[dict get $route_overflow overflow] > 0} {
  set relief_before [layout_snapshot]
  set locked [lock_release_cells $before]
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt
  set route_overflow [relieve_edges $reports_dir/global_route.congestion.rpt $relief_rounds $relief_cells $relief_setup_loss]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [clear_changed_wires $relief_before] moved cleared
  puts "eco relief: $moved cells moved, $cleared nets to route again"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco.relief.drc.rpt -verbose 1
}
write_overflow_report $reports_dir/global_route.overflow.txt $route_overflow

# fill, checks and the final views; the padding served the legalizer only
set_placement_padding -global -left 0 -right 0
filler_placement $filler_cells
global_connect
check_placement -verbose
set violations [count_route_violations $reports_dir/finish.violations.rpt]
puts "eco: $violations violations"
write_chain_report $scan_chains $reports_dir/eco.chains.txt
report_functional_patch $reports_dir/eco.summary.txt $patch $before $rounds $violations $started
drop_soft_partial_blockages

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
if {$violations > 0} {
  error "the routed patch has $violations violations"
}
