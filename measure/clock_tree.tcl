source measure/load.tcl

load_level

set partition_insertion_limit 350
set top_insertion_limit 595
set level_skew_limit 80
set hierarchy_skew_limit 100

# A clock pin's arrival is taken at the first cells behind it, so that the partition's own pin and
# its pin at the top are counted alike and the port's driving cell is left out.
proc pin_arrival {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return ""
  }
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# latest less earliest arrival of a set of sinks, with the two pins
proc spread {arrivals} {
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  return [list [expr {$late - $early}] "$early_pin [format %.1f $early], $late_pin [format %.1f $late]"]
}

proc latest {arrivals} {
  set entry [lindex [lsort -real -index 1 $arrivals] end]
  return [list [lindex $entry 1] "[lindex $entry 0] [format %.1f [lindex $entry 1]]"]
}

# insertion from a clock pin and skew of one set of sinks
proc report_tree {name arrivals source_net insertion_limit skew_limit} {
  if {[llength $arrivals] == 0} {
    report_fail $name "no register is reached"
    return
  }
  set source [pin_arrival $source_net]
  if {$source eq ""} {
    report_fail $name/insertion "no cell behind $source_net"
  } else {
    lassign [latest $arrivals] late detail
    report_item $name/insertion [expr {$late - $source}] ps <= $insertion_limit "from $source_net, latest $detail"
  }
  if {$skew_limit ne ""} {
    lassign [spread $arrivals] skew detail
    report_item $name/skew $skew ps <= $skew_limit "[llength $arrivals] sinks, $detail"
  }
}

# {pin arrival} of the registers that a clock reaches, with the macros' clock pins on it that
# carry no scheduled offset
set offset_pins [lmap pin [offset_clock_pins] {get_full_name $pin}]
proc sinks {clock} {
  global offset_pins
  set names [dict create]
  foreach pin [register_clock_pins $clock] {
    dict set names [get_full_name $pin] $pin
  }
  foreach pin [macro_clock_pins] {
    if {[get_name $clock] in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set names [get_full_name $pin] $pin
    }
  }
  set found {}
  dict for {name pin} $names {
    if {$name ni $offset_pins} {
      lappend found [list $name [get_property $pin arrival_max_rise]]
    }
  }
  return $found
}

proc split_by_partition {arrivals} {
  set groups [dict create top {}]
  foreach name $::partition_names {
    dict set groups $name {}
  }
  foreach entry $arrivals {
    set owner [in_partition [lindex $entry 0]]
    dict lappend groups [expr {$owner eq "" ? "top" : $owner}] $entry
  }
  return $groups
}

if {$level eq "tqe_port"} {
  foreach clock {clk_core clk_mac} {
    report_tree $corner/$clock [sinks [get_clocks $clock]] $clock $partition_insertion_limit $level_skew_limit
  }
  finish "clock trees of $level at $corner"
}

# The macro pins that are clocked early on purpose are left out of every skew and listed here.
if {[llength $offset_pins] == 0} {
  report_fail $corner/offset_pins "no scheduled-offset clock pin found"
}
foreach pin $offset_pins {
  report_note $corner/left_out/$pin "arrival [format %.1f [get_property [get_pins $pin] arrival_max_rise]] ps, scheduled offset, left out of skew"
}

# clk_core: the top's own registers, each partition alone and against the top, and all of them
set core [split_by_partition [sinks [get_clocks clk_core]]]
report_tree $corner/top/clk_core [dict get $core top] clk_core $top_insertion_limit $level_skew_limit
set everything [dict get $core top]
foreach name $::partition_names {
  set partition [dict get $core $name]
  report_tree $corner/$name/clk_core $partition $name/clk_core $partition_insertion_limit $level_skew_limit
  if {[llength $partition] > 0} {
    lassign [spread [concat [dict get $core top] $partition]] skew detail
    report_item $corner/hierarchy/top+$name/clk_core/skew $skew ps <= $hierarchy_skew_limit $detail
  }
  set everything [concat $everything $partition]
}
report_tree $corner/flat/clk_core $everything clk_core $top_insertion_limit $hierarchy_skew_limit

# the port clocks reach the partitions' clk_mac pins alone; clk_reg stays at the top
foreach clock [get_clocks -quiet clk_p*] {
  set groups [split_by_partition [sinks $clock]]
  dict for {name arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    if {$name eq "top"} {
      report_tree $corner/top/[get_name $clock] $arrivals [get_name $clock] $top_insertion_limit $level_skew_limit
      continue
    }
    report_tree $corner/$name/clk_mac $arrivals $name/clk_mac $partition_insertion_limit $level_skew_limit
    report_tree $corner/flat/[get_name $clock] $arrivals [get_name $clock] $top_insertion_limit ""
  }
}
report_tree $corner/top/clk_reg [sinks [get_clocks clk_reg]] clk_reg $top_insertion_limit $level_skew_limit

finish "clock trees of $level at $corner"
