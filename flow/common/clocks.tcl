# clock pins of macros, taken off their nets before the tree is built; returns {iterm net} pairs
proc detach_clock_pins {insts pin_names} {
  set detached {}
  foreach inst $insts {
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $detached
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# late arrivals at the clock pins of a clock's own registers, clock gates and blocks aside
proc register_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of the built tree below a source net: each with the late arrival at its driver's output,
# the places of its pins, and whether it drives register clock pins; gated branches are left out
proc tree_nets {root_net} {
  set found {}
  set pending [list [list $root_net 0.0 [iterm_location [lindex [$root_net getITerms] 0]]]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net arrival location
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_clock_gate $inst]} {
        continue
      }
      if {[$master isSequential]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set driver_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lappend pending [list [$output getNet] [get_property $driver_pin arrival_max_rise] [$inst getLocation]]
        }
      }
    }
    lappend found [list $net $arrival [lmap iterm [$net getITerms] {iterm_location $iterm}] $leaf]
  }
  return $found
}

# Manhattan distance in microns from a point to the nearest of some points
proc nearest_distance {x y points} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best 1e30
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return [expr {double($best) / $dbu}]
}

# Hangs macro clock pins on the register tree through a buffer of their own beside them, since a
# macro's clock pin loads a net like fifty registers. The buffer taps a tree net that passes within
# the reach, so that the tree only gains a short stub: the one that brings the pins nearest to the
# registers' mean arrival less the offset. The delay from the tap to the pins starts as the
# buffer's own and is measured again at each try, until the pins are within the tolerance or no
# nearer tap is left.
proc hang_clock_pins {iterms clock_name root_net offset buffer_master name buffer_delay tolerance reach} {
  set block [ord::get_db_block]
  set target [expr {[mean [register_arrivals $clock_name]] - $offset}]
  lassign [iterm_location [lindex $iterms 0]] x y
  set taps {}
  foreach entry [tree_nets $root_net] {
    lassign $entry net arrival points
    if {[string match *_macro_clock [$net getName]] || [$net getName] eq [$root_net getName]} {
      continue
    }
    if {[nearest_distance $x $y $points] <= $reach} {
      lappend taps [list $net $arrival]
    }
  }
  if {[llength $taps] == 0} {
    error "no tree net passes within $reach um of $name"
  }
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  set branch [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
  $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - $y % [$master getHeight]}]
  $buffer setPlacementStatus PLACED

  set delay $buffer_delay
  set tried {}
  for {set try 0} {$try < 4} {incr try} {
    set best ""
    set best_cost 1e30
    foreach entry $taps {
      lassign $entry net arrival
      set cost [expr {abs($arrival + $delay - $target)}]
      if {$cost < $best_cost && [lsearch -exact $tried [$net getName]] < 0} {
        set best_cost $cost
        set best $entry
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best net arrival
    lappend tried [$net getName]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set reached [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    lappend results [list [expr {abs($reached - $target)}] $net]
    if {abs($reached - $target) <= $tolerance} {
      break
    }
    set delay [expr {$reached - $arrival}]
  }

  # the best tap of the tries stays
  set chosen [lindex [lsort -real -index 0 $results] 0 1]
  set input [$buffer findITerm A]
  if {[$input getNet] ne $chosen} {
    $input disconnect
    $input connect $chosen
    estimate_parasitics -placement
  }
  set reached [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list [$chosen getName] $reached $target]
}

# the offset that each early branch reached, against the registers' mean arrival
proc report_offsets {file clock_name groups} {
  set mean_arrival [mean [register_arrivals $clock_name]]
  set out [open $file w]
  puts $out [format "registers_mean_arrival_ps %.1f" $mean_arrival]
  puts $out [format "%-40s %12s %10s" pin arrival_ps offset_ps]
  foreach group $groups {
    foreach iterm $group {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      puts $out [format "%-40s %12.1f %10.1f" [get_full_name $pin] $arrival [expr {$mean_arrival - $arrival}]]
    }
  }
  close $out
}
