source measure/load.tcl

load_level

proc path_text {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# paths that enter and leave a partition: through its boundary pins at the top, from and to its
# ports when it is timed alone
proc boundary_selectors {} {
  global level
  set selectors {}
  if {$level eq "tqe_port"} {
    set inputs [get_ports -filter "direction == input" *]
    set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^clk_}]
    dict set selectors port/in [list -from [get_ports $inputs]]
    dict set selectors port/out [list -to [get_ports -filter "direction == output" *]]
    return $selectors
  }
  foreach instance $::partition_names {
    foreach {direction side} {in input out output} {
      set pins {}
      foreach pin [get_pins -filter "direction == $side" $instance/*] {
        if {![string match clk_* [get_property $pin name]]} {
          lappend pins $pin
        }
      }
      dict set selectors $instance/$direction [list -through $pins]
    }
  }
  return $selectors
}

# every register must be clocked in the mode, or its paths go untimed
set unclocked [unclocked_registers]
report_item $mode/$corner/unclocked_registers [llength $unclocked] "" <= 0 [join [lrange $unclocked 0 4] ", "]

# setup at the slow corner only, hold at both
set delays [expr {$corner eq "ss" ? {max min} : {min}}]
set selectors [boundary_selectors]
foreach delay $delays {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set prefix $mode/$corner/$check

  set worst [sta::worst_slack_cmd $delay]
  if {abs($worst) > 1e-3} {
    report_fail $prefix/wns "no constrained path"
    continue
  }
  report_item $prefix/wns [ps $worst] ps >= 0
  report_item $prefix/tns [ps [sta::total_negative_slack_cmd $delay]] ps >= 0

  # worst path of each capturing clock
  set by_clock [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {![dict exists $by_clock $name] || [get_property $path slack] < [get_property [dict get $by_clock $name] slack]} {
      dict set by_clock $name $path
    }
  }
  foreach name [lsort [dict keys $by_clock]] {
    set path [dict get $by_clock $name]
    report_item $prefix/$name [get_property $path slack] ps >= 0 [path_text $path]
  }

  # worst path across each partition boundary, each way
  dict for {name selector} $selectors {
    set path [worst_of [find_timing_paths -path_delay $delay {*}$selector -group_path_count 1 -endpoint_path_count 1]]
    if {$path eq ""} {
      report_fail $prefix/$name "no constrained path crosses the boundary"
      continue
    }
    report_item $prefix/$name [get_property $path slack] ps >= 0 [path_text $path]
  }
}

finish "flat timing of $level, $mode mode at $corner"
