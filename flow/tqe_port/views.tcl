source flow/common/load.tcl
source flow/common/reports.tcl
source flow/tqe_port/settings.tcl

# one corner a session, so that each view has its own corner's clock-to-output
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set corners [list $corner]
set views_dir $build_dir/views
file mkdir $views_dir

# a placed partition has ideal clocks and estimated wires, a finished one its tree and extraction
if {$stage eq "place"} {
  load_stage $stage
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  load_stage $stage
  read_spef $build_dir/final.spef
  report_clock_tree $reports_dir/views_$corner.tree.txt
  report_corner_slacks $reports_dir/views_$corner.clocks.txt $corner
}
write_timing_model -corner $corner -library_name tqe_port_$corner $views_dir/tqe_port_$corner.lib

# the abstract blocks every routing layer of the partition over the whole die, pins aside
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/tqe_port.lef
}
