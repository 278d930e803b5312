source measure/load.tcl

load_level

set table_file $::env(MEASURE_TABLE)
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table [join [list session $mode $corner] \t]

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc is_port {object} {
  return [expr {[sta::object_type $object] eq "Port"}]
}

proc input_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}

proc output_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# padding cells at the top: the buffers that hold repair inserted (hold<N>) and the delay cells
# that it resized, which no other step may use
set padding [dict create]
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    dict set padding [get_full_name $cell] inserted
  }
}
foreach master $hold_cells {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    if {![dict exists $padding [get_full_name $cell]]} {
      dict set padding [get_full_name $cell] resized
    }
  }
}
report_item $mode/$corner/padding_cells [dict size $padding] "" >= 1
if {[dict size $padding] == 0} {
  finish "hold padding of $level, $mode at $corner"
}

# registers and their data pins by name, partitions' included
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

# A pin is an end of the padding where timing starts or stops, or where it crosses into a
# partition or macro; gates in between are walked through.
proc pin_kind {pin} {
  global register_cells macro_masters partition_master
  if {[is_port $pin]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin name]
  if {$master eq $partition_master} {
    return [expr {[string match scan_* $pin_name] ? "partition_scan" : "partition"}]
  }
  if {$master in $macro_masters} {
    return macro
  }
  if {[dict exists $register_cells $cell_name]} {
    set side [expr {[in_partition $cell_name] eq "" ? "top" : "partition"}]
    if {$pin_name eq "SI"} {
      return ${side}_scan
    }
    return $side
  }
  return gate
}

proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $driver 0]
}

# kinds of the ends beyond the gates, forward from the loads or back from the driver; a cone
# too wide to walk is named logic
proc walk_kinds {pins forward} {
  set kinds {}
  set queue $pins
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict size $seen] > 200} {
      return [lsort -unique [concat $kinds logic]]
    }
    set kind [pin_kind $pin]
    if {$kind ne "gate"} {
      lappend kinds $kind
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$forward} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue {*}[net_loads $output]
      }
    } else {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set driver [net_driver $input]
        if {$driver ne ""} {
          lappend queue $driver
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

# A chain ends at a scan input, else at a port, a macro, a partition, in that order; the rest
# are paths between the top's own flops.
proc path_class {starts ends} {
  if {[lsearch -glob $ends *_scan] >= 0} {
    return scan_shift
  }
  set both [concat $starts $ends]
  foreach {kind class} {port port macro macro partition partition partition_scan partition} {
    if {$kind in $both} {
      return $class
    }
  }
  if {"logic" in $both} {
    return logic
  }
  return top
}

# chains: a head is a padding cell that no padding cell drives; its tree runs to the first
# cell of another kind
set heads {}
set members [dict create]
dict for {name kind} $padding {
  set driver [net_driver [input_pin [get_cells $name]]]
  if {$driver eq "" || [is_port $driver] || ![dict exists $padding [get_full_name [get_cells -of_objects $driver]]]} {
    lappend heads $name
  }
}
set chains [dict create]
set unreached [dict keys $padding]
foreach head $heads {
  set cells {}
  set leaves {}
  set queue [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    lappend cells $name
    foreach load [net_loads [output_pin [get_cells $name]]] {
      if {![is_port $load] && [dict exists $padding [get_full_name [get_cells -of_objects $load]]]} {
        lappend queue [get_full_name [get_cells -of_objects $load]]
      } else {
        lappend leaves $load
      }
    }
  }
  set driver [net_driver [input_pin [get_cells $head]]]
  set starts [expr {$driver eq "" ? {none} : [walk_kinds [list $driver] 0]}]
  set ends [walk_kinds $leaves 1]
  dict set chains $head [dict create cells $cells leaves [names $leaves] starts $starts ends $ends \
    class [path_class $starts $ends]]
  foreach name $cells {
    dict set members $name $head
  }
}
set loose [expr {[dict size $padding] - [dict size $members]}]
report_item $mode/$corner/padding_cells_off_chains $loose "" <= 0

# The resized delay cells go back to the masters that they had when placed.
set origins [dict create]
if {[info exists ::env(MEASURE_HOLD_ORIGIN)] && $::env(MEASURE_HOLD_ORIGIN) ne ""} {
  require_file $::env(MEASURE_HOLD_ORIGIN)
  set stream [open $::env(MEASURE_HOLD_ORIGIN)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+([^\s(]+)\s*\(} $line -> master instance] && \
        [dict exists $padding $instance] && [dict get $padding $instance] eq "resized"} {
      dict set origins $instance $master
    }
  }
  close $stream
}

# hold slack through each chain's head, as built
set slacks [dict create]
foreach head $heads {
  dict set slacks $head [get_property [input_pin [get_cells $head]] slack_min]
}

# Without the padding an inserted cell and the wires between padding cells take no time, and
# a resized cell has its placed master again. The loads stay as built, a small pessimism.
set unrestored {}
dict for {name kind} $padding {
  set cell [get_cells $name]
  set input [input_pin $cell]
  set output [output_pin $cell]
  if {$kind eq "resized"} {
    set master ""
    if {[dict exists $origins $name]} {
      set master [lindex [get_lib_cells -quiet */[dict get $origins $name]] 0]
    }
    if {$master eq ""} {
      lappend unrestored $name
      set_assigned_delay -cell -from $input -to $output 0
    } else {
      replace_cell $cell $master
    }
  } else {
    set_assigned_delay -cell -from $input -to $output 0
  }
  foreach load [net_loads $output] {
    if {![is_port $load] && [dict exists $padding [get_full_name [get_cells -of_objects $load]]]} {
      set_assigned_delay -net -from $output -to $load 0
    }
  }
}
if {[llength $unrestored] > 0} {
  report_note $mode/$corner/resized_origin "[llength $unrestored] resized cells without a placed master, taken as inserted: [lrange $unrestored 0 4]"
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

set failing 0
set unslacked {}
foreach head $heads {
  set chain [dict get $chains $head]
  set with [slack_text [dict get $slacks $head]]
  set without [slack_text [get_property [input_pin [get_cells $head]] slack_min]]
  if {$with eq "none"} {
    lappend unslacked $head
  } elseif {$with < 0} {
    incr failing
  }
  puts $table [join [list chain $head [dict get $chain class] [join [dict get $chain starts] ,] [join [dict get $chain ends] ,] \
    [llength [dict get $chain cells]] [llength [dict get $chain leaves]] $with $without [lindex [dict get $chain leaves] 0]] \t]
  foreach name [dict get $chain cells] {
    puts $table [join [list cell $name [get_property [get_cells $name] ref_name] [dict get $padding $name] $head] \t]
  }
}
close $table

# A chain without a hold check is listed, not failed.
if {[llength $unslacked] > 0} {
  report_note $mode/$corner/unconstrained_chains "[llength $unslacked] chains without a hold check: [lrange $unslacked 0 4]"
}
report_item $mode/$corner/chains [expr {[llength $heads] - [llength $unslacked]}] "" >= 1
report_item $mode/$corner/failing_chains $failing "" <= 0
finish "hold padding of $level, $mode at $corner"
