# worst and total negative slack of each clock, at one corner
proc clock_slack_table {corner delay} {
  set rows {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $name \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend rows [list $name $worst $total $failing [llength $ends]]
  }
  return $rows
}

proc report_clock_slacks {file} {
  set out [open $file w]
  foreach {corner delay check} {ss max setup ff min hold ss min hold} {
    puts $out "$check at $corner"
    puts $out [format "  %-10s %10s %12s %8s %8s" clock wns_ps tns_ps failing ends]
    foreach row [clock_slack_table $corner $delay] {
      lassign $row name worst total failing count
      if {$worst eq ""} {
        set worst_text "-"
      } else {
        set worst_text [format %.1f $worst]
      }
      puts $out [format "  %-10s %10s %12.1f %8d %8d" $name $worst_text $total $failing $count]
    }
  }
  close $out
}

# standard-cell area without taps, fill and decap; macros apart from hardened partitions
proc cell_area_summary {{partition_masters {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set partition_area 0.0
  set instances 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[lsearch -exact $partition_masters $name] >= 0} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr instances
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cell_area $cell_area tap_area $tap_area macro_area $macro_area \
            partition_area $partition_area instances $instances slvt $slvt core_area $core_area]
}

# utilization is the level's own cells and macros over the core less partitions and keep-outs
proc report_area {file {partition_masters {}} {kept_out_area 0.0}} {
  global slvt_limit_pct
  set summary [cell_area_summary $partition_masters]
  set instances [dict get $summary instances]
  set slvt_pct [expr {$instances ? 100.0 * [dict get $summary slvt] / $instances : 0.0}]
  set own [expr {[dict get $summary core_area] - [dict get $summary partition_area] - $kept_out_area}]
  set used [expr {[dict get $summary cell_area] + [dict get $summary macro_area]}]
  set out [open $file w]
  puts $out [format "cells %d" $instances]
  puts $out [format "cell_area_um2 %.1f" [dict get $summary cell_area]]
  puts $out [format "tap_fill_area_um2 %.1f" [dict get $summary tap_area]]
  puts $out [format "macro_area_um2 %.1f" [dict get $summary macro_area]]
  puts $out [format "partition_area_um2 %.1f" [dict get $summary partition_area]]
  puts $out [format "core_area_um2 %.1f" [dict get $summary core_area]]
  puts $out [format "own_area_um2 %.1f" $own]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * $used / $own}]]
  puts $out [format "slvt_pct %.1f" $slvt_pct]
  puts $out [format "slvt_limit_pct %.1f" $slvt_limit_pct]
  close $out
  if {$slvt_pct > $slvt_limit_pct} {
    puts "Warning: SLVT share [format %.1f $slvt_pct]% is over $slvt_limit_pct%"
  }
  return $summary
}

# overflow in a congestion report: each edge over the reserve, with its tracks over
proc congestion_report_overflow {report} {
  set tracks 0
  set edges 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr tracks $over
      incr edges
    }
  }
  close $channel
  return [dict create overflow $tracks edges $edges]
}

# global-route overflow after the last route of the stage, in tracks over the reserve
proc write_overflow_report {file relief} {
  set out [open $file w]
  puts $out "overflow_tracks [dict get $relief overflow]"
  puts $out "overflow_edges [dict get $relief edges]"
  close $out
  puts "global route: [dict get $relief overflow] tracks over the reserve on [dict get $relief edges] edges"
}

proc report_timing_stage {stage} {
  global reports_dir
  report_clock_slacks $reports_dir/$stage.clocks.txt
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout input_pin} \
    -digits 1 > $reports_dir/$stage.setup.txt
  report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout input_pin} \
    -digits 1 > $reports_dir/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/$stage.electrical.txt
}

# clock tree per clock: registers, earliest and latest late arrival at their clock pins (clock
# gates, macros and partitions aside), the spread between them, and the slowest edge on any pin of
# the tree; then the arrival at each macro's and partition's clock pin. With several corners
# loaded these are the slowest corner's; a session with one corner gives that corner's.
proc report_clock_tree {file} {
  set sinks [dict create]
  set blocks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend blocks $pin
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  set slowest [dict create]
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $slowest $name] || $slew > [lindex [dict get $slowest $name] 0]} {
          dict set slowest $name [list $slew [get_full_name $pin]]
        }
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-10s %7s %12s %12s %10s %10s  %s" clock registers earliest_ps latest_ps spread_ps slew_ps slowest_pin]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
      puts $out [format "%-10s %7d" $name 0]
      continue
    }
    set earliest 1e30
    set latest -1e30
    foreach pin [dict get $sinks $name] {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lassign [dict get $slowest $name] slew slow_pin
    puts $out [format "%-10s %7d %12.1f %12.1f %10.1f %10.1f  %s" $name [llength [dict get $sinks $name]] \
      $earliest $latest [expr {$latest - $earliest}] $slew $slow_pin]
  }
  puts $out ""
  if {[llength $blocks] > 0} {
    puts $out [format "%-48s %12s %10s" block_clock_pin arrival_ps slew_ps]
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $blocks] {
      puts $out [format "%-48s %12.1f %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
    puts $out ""
  }
  close $out
  foreach corner [sta::corners] {
    report_clock_skew -corner [$corner name] -digits 1 >> $file
    report_clock_skew -hold -corner [$corner name] -digits 1 >> $file
  }
}

# hold repair's cells, named hold* by the repair, against the standard-cell area
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set summary [cell_area_summary]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  set out [open $file w]
  puts $out [format "hold_buffers %d" $count]
  puts $out [format "hold_buffer_area_um2 %.1f" $area]
  puts $out [format "cell_area_um2 %.1f" [dict get $summary cell_area]]
  puts $out [format "hold_buffer_share_pct %.2f" [expr {100.0 * $area / [dict get $summary cell_area]}]]
  close $out
}

# setup and hold of each clock in a session with one corner loaded
proc report_corner_slacks {file corner} {
  set out [open $file w]
  foreach {delay check} {max setup min hold} {
    puts $out "$check at $corner"
    puts $out [format "  %-10s %10s %12s %8s %8s" clock wns_ps tns_ps failing ends]
    foreach row [clock_slack_table $corner $delay] {
      lassign $row name worst total failing count
      if {$worst eq ""} {
        set worst_text "-"
      } else {
        set worst_text [format %.1f $worst]
      }
      puts $out [format "  %-10s %10s %12.1f %8d %8d" $name $worst_text $total $failing $count]
    }
  }
  close $out
}

# the router's checker on the wires as they stand; the markers go to the file
proc count_route_violations {file} {
  detailed_route -check_only -output_drc $file -verbose 0
  set count 0
  if {[file exists $file]} {
    set handle [open $file r]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  return $count
}
