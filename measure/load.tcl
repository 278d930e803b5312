source flow/common/settings.tcl

set level $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
set mode func
if {[info exists ::env(MEASURE_MODE)]} {
  set mode $::env(MEASURE_MODE)
}
set sdc_file constraints/$level.$mode.sdc
if {[info exists ::env(MEASURE_SDC)] && $::env(MEASURE_SDC) ne ""} {
  set sdc_file $::env(MEASURE_SDC)
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set partition_master tqe_port

# result lines
set measured 0
set failed 0

proc report_item {name value unit relation limit {detail ""}} {
  global measured failed
  incr measured
  if {$value eq "" || ![string is double -strict $value]} {
    set verdict FAIL
    set text "none"
    incr failed
  } else {
    set met [expr {$relation eq "<=" ? $value <= $limit : $value >= $limit}]
    set verdict [expr {$met ? "PASS" : "FAIL"}]
    if {!$met} {
      incr failed
    }
    set text [format [expr {$unit eq "" ? "%.0f" : "%.1f"}] $value]
  }
  puts [string trimright [format "%-4s  %-40s %10s %-3s  limit %s %s %s  %s" $verdict $name $text $unit $relation $limit $unit $detail]]
}

proc report_fail {name message} {
  global measured failed
  incr measured
  incr failed
  puts "FAIL  $name  $message"
}

proc report_note {name message} {
  puts "N/A   $name  $message"
}

proc finish {title} {
  global measured failed
  if {$measured == 0} {
    report_fail empty "nothing was measured"
  }
  puts "measured $title: $measured items, $failed failed"
  exit [expr {$failed > 0}]
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    report_fail input "missing or empty $path"
    finish "inputs"
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# inputs of each level
proc level_inputs {} {
  global level sdc_file env
  set files [dict create sdc $sdc_file]
  if {$level eq "tqe_port"} {
    dict set files netlists [list $env(MEASURE_PORT_NETLIST)]
    dict set files spef $env(MEASURE_PORT_SPEF)
  } else {
    dict set files netlists [list $env(MEASURE_TOP_NETLIST) $env(MEASURE_PORT_NETLIST)]
    dict set files spef $env(MEASURE_TOP_SPEF)
    dict set files partition_spef $env(MEASURE_PORT_SPEF)
  }
  return $files
}

# every leaf instance must have a Liberty cell; fill, taps and decaps have none
proc check_links {} {
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    if {[get_property $cell liberty_cell] ne ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      lappend unlinked "[get_full_name $cell] ($master)"
    }
  }
  report_item inputs/unlinked_instances [llength $unlinked] "" <= 0 [join [lrange $unlinked 0 4] ", "]
}

# A driver without parasitics counts only where its net has loads. The unused carry outputs of
# the adders drive nothing, so the extractor writes nothing for them.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set counted 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      incr counted
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      set pin [get_ports -quiet $line]
    }
    if {$pin eq ""} {
      report_fail inputs/annotation "unparsed line: $line"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $line
    }
  }
  if {$counted != 2} {
    report_fail inputs/annotation "the annotation report has no driver counts"
  }
  report_item inputs/unannotated_loaded_drivers [llength $missing] "" <= 0 [join [lrange $missing 0 4] ", "]
}

# libraries of one corner, both netlists at the top, the mode's constraints with the tree built,
# then the parasitics, a partition's read into each of its instances
proc load_level {} {
  global level corner sdc_file macro_masters partition_master platform_dir
  set files [level_inputs]
  foreach path [concat [dict get $files netlists] [dict get $files sdc] [dict get $files spef]] {
    require_file $path
  }
  if {[dict exists $files partition_spef]} {
    require_file [dict get $files partition_spef]
  }

  define_corners $corner
  set libraries [cell_libraries $corner]
  if {$level eq "tqe_top"} {
    foreach macro $macro_masters {
      lappend libraries $platform_dir/lib/NLDM/$macro.lib
    }
  }
  foreach library $libraries {
    require_file $library
    read_liberty -corner $corner $library
  }
  foreach netlist [dict get $files netlists] {
    read_verilog $netlist
  }
  link_design $level
  check_links

  set ::clock_tree_built 1
  read_sdc $sdc_file
  if {$::mode eq "shift"} {
    hold_scan_flops_in_shift
  }
  if {$level eq "tqe_top"} {
    bound_partition_crossings
  }

  # one corner a session, so the parasitics serve it alone; a second read_spef of the same
  # corner would replace the first, so no -corner is given
  read_spef [dict get $files spef]
  if {[dict exists $files partition_spef]} {
    foreach instance [partition_instances] {
      read_spef -path [get_full_name $instance] [dict get $files partition_spef]
    }
  }
  check_annotation
  set ::partition_names [lmap instance [partition_instances] {get_full_name $instance}]
}

# In shift the constraints hold scan_en at 1, and OpenSTA then passes no clock edge through a
# clock gate whose test enable is held, so the registers behind the gates would go unclocked. The
# case value is moved from the port to the scan flops' enables, and the gates' test enables are
# left free, which passes the clock through every gate as the open gate does in shift.
proc hold_scan_flops_in_shift {} {
  set enables {}
  foreach pin [get_pins -quiet -hierarchical -filter "name == SE"] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend enables $pin
    }
  }
  if {[llength $enables] == 0} {
    report_fail inputs/scan_flops "no scan flop enable to hold in shift"
    finish "inputs"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
}

proc partition_instances {} {
  global partition_master
  return [get_cells -quiet -filter "ref_name == $partition_master" *]
}

# The crossings between clk_mac and clk_core inside a partition are bounded in the partition's own
# constraints, which the top's views carry. Read flat, the same bound (one clk_core period of the
# mode) is put between each port clock and clk_core, which meet in the partitions alone.
proc bound_partition_crossings {} {
  set core [get_clocks clk_core]
  set bound [get_property $core period]
  foreach clock [get_clocks -quiet clk_p*] {
    set_max_delay -ignore_clock_latency -from $clock -to $core $bound
    set_false_path -hold -from $clock -to $core
    set_max_delay -ignore_clock_latency -from $core -to $clock $bound
    set_false_path -hold -from $core -to $clock
  }
}

# flops and latches whose clock pin misses an edge of its clock, clock gates left out. A gate
# whose test enable is held passes the falling edge alone, and all_registers -clock still names
# the clock for the registers behind it, so the arrival of each edge is read.
proc unclocked_registers {} {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set edges 0
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        incr edges
      }
    }
    if {$edges < 2} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}

# clock pins of the flops and latches that a clock reaches, clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc macro_clock_pins {} {
  global macro_masters
  set pins {}
  foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin name] in {clk rclk wclk}} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# the clock pins that are clocked early on purpose: both of the pointer table's and each
# submission-buffer macro's; the completion buffer shares the master and is a plain leaf
proc offset_clock_pins {} {
  set pins {}
  foreach pin [macro_clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "fakeregfile_128x64" || ($master eq "fakeram_256x128" && [string match *sq_buffer* [get_full_name $cell]])} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the partition instance that holds a pin or cell, or "" for the top's own
proc in_partition {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::partition_names} {
    return $head
  }
  return ""
}
