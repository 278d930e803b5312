# the edges of a congestion report: direction, box in microns, nets named there
proc congestion_report_items {report} {
  set items {}
  set channel [open $report r]
  set direction ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (\S+) congestion} $line -> direction]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap source $sources {string range $source 4 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend items [list $direction $x1 $y1 $x2 $y2 $nets]
    } elseif {[regexp {^violation type:} $line]} {
      close $channel
      error "congestion report $report: unknown line '$line'"
    }
  }
  close $channel
  return $items
}

proc relief_movable {inst} {
  expr {![$inst isFixed] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]}
}

# The report of a horizontal edge names only some of the nets through it. The signal nets of the
# cells near the edge with pins on both sides of it are added.
proc relief_nets_across {block dbu cx cy} {
  set found {}
  set x_low [expr {round(($cx - 30.0) * $dbu)}]
  set x_high [expr {round(($cx + 30.0) * $dbu)}]
  set y_low [expr {round(($cy - 3.0) * $dbu)}]
  set y_high [expr {round(($cy + 3.0) * $dbu)}]
  set edge_x [expr {round($cx * $dbu)}]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set west 0
      set east 0
      foreach other [$net getITerms] {
        if {[lindex [[$other getInst] getLocation] 0] < $edge_x} {
          set west 1
        } else {
          set east 1
        }
      }
      if {$west && $east} {
        dict set found [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $found]]
}

# cells of the signal nets, nearest first and at most CELLS of them, then the tree's buffers on
# clock nets through the edge
proc relief_candidates {block dbu nets cx cy cells} {
  set signal_cells {}
  set clock_cells {}
  set seen {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict exists $seen $inst_name] || ![relief_movable $inst]} {
        continue
      }
      dict set seen $inst_name 1
      lassign [$inst getLocation] x y
      set distance [expr {abs($x / double($dbu) - $cx) + abs($y / double($dbu) - $cy)}]
      if {$type eq "SIGNAL"} {
        lappend signal_cells [list $distance $inst_name]
      } elseif {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
        lappend clock_cells [list $distance $inst_name]
      }
    }
  }
  set signal_cells [lrange [lsort -real -index 0 [lsort -index 1 $signal_cells]] 0 [expr {$cells - 1}]]
  set clock_cells [lsort -real -index 0 [lsort -index 1 $clock_cells]]
  return [lmap entry [concat $signal_cells $clock_cells] {lindex $entry 1}]
}

# clock nets of a congestion report's edge that carry a non-default rule
proc relief_ruled_clock_nets {block nets} {
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"
        && ![$net isDoNotTouch]} {
      lappend found $name
    }
  }
  return $found
}

# Release 1.5's last step on an edge that no move relieves: a clock net through it that carries the
# tree's non-default rule (three tracks of a layer with doubled spacing) loses the rule in a trial,
# kept on the moves' terms. The width stays the default one and only the spacing to the neighbours
# changes, but that spacing is a margin that the block keeps on its clock nets.
proc relief_take_clock_rule {block nets least_setup overflow_name trials_name kept_name} {
  upvar $overflow_name overflow $trials_name trials $kept_name kept
  foreach name [relief_ruled_clock_nets $block $nets] {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    incr trials
    begin_trial
    $net setNonDefaultRule NULL
    set result [follow_edits]
    if {[dict get $result overflow] < $overflow && [dict get $result setup] >= $least_setup} {
      end_trial -keep
      incr kept
      set overflow [dict get $result overflow]
      return "rule [$rule getName] taken off $name"
    }
    end_trial -undo
  }
  return ""
}

# The router ends its rounds once no edge is short of raw tracks, and may leave single tracks over
# the reserve where every neighbouring edge is as full. Each such edge is taken in turn: the cells on
# its nets, nearest first, are moved by a few sites or rows in a trial, and the changed nets routed
# again. A move is kept only where the overflow falls and setup stays within setup_loss of the
# route before the relief. No net loses its non-default rule. Returns a dict of overflow (tracks),
# edges, setup and hold.
proc relieve_edges {report rounds cells setup_loss} {
  return [relief_rounds $report $rounds $cells $setup_loss 0]
}

# The global-route stages of release 1.5 call this name, and release 1.6 is an ECO on that release's
# databases, which must rebuild exactly: their relief takes the rule off as before.
proc relieve_congestion {report rounds cells setup_loss} {
  return [relief_rounds $report $rounds $cells $setup_loss 1]
}

proc relief_rounds {report rounds cells setup_loss take_rules} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # moves across the edge's wires first (east or west of a vertical edge), then along them; the
  # legalizer takes each cell to the nearest free place
  set across {1.08 -1.08 2.16 -2.16 3.24 -3.24 5.4 -5.4}
  set along {0.54 -0.54 1.08 -1.08 2.16 -2.16 4.32 -4.32}
  set moves(Vertical) [concat [lmap step $across {list $step 0}] [lmap step $along {list 0 $step}]]
  set moves(Horizontal) [concat [lmap step $along {list 0 $step}] [lmap step $across {list $step 0}]]

  set state [follow_edits]
  set overflow [dict get $state overflow]
  set least_setup [expr {[dict get $state setup] - $setup_loss}]
  puts "relief: overflow [format %.0f $overflow] tracks on [dict get $state edges] edges at the start"
  set trials 0
  set kept 0
  for {set round 1} {$round <= $rounds && $overflow > 0} {incr round} {
    foreach item [congestion_report_items $report] {
      if {$overflow <= 0} {
        break
      }
      lassign $item direction x1 y1 x2 y2 nets
      set cx [expr {($x1 + $x2) / 2.0}]
      set cy [expr {($y1 + $y2) / 2.0}]
      if {$direction eq "Horizontal"} {
        set nets [lsort -unique [concat $nets [relief_nets_across $block $dbu $cx $cy]]]
      }
      set relieved ""
      foreach name [relief_candidates $block $dbu $nets $cx $cy $cells] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x0 y0
        foreach step $moves($direction) {
          lassign $step dx dy
          incr trials
          begin_trial
          $inst setLocation [expr {$x0 + round($dx * $dbu)}] [expr {$y0 + round($dy * $dbu)}]
          set result [follow_edits]
          if {[dict get $result overflow] < $overflow && [dict get $result setup] >= $least_setup} {
            end_trial -keep
            incr kept
            set overflow [dict get $result overflow]
            set relieved "$name by ($dx, $dy) um"
            break
          }
          end_trial -undo
        }
        if {$relieved ne ""} {
          break
        }
      }
      if {$relieved eq "" && $take_rules} {
        set relieved [relief_take_clock_rule $block $nets $least_setup overflow trials kept]
      }
      if {$relieved eq ""} {
        puts "relief: $direction edge at ($cx, $cy) kept its overflow"
      } else {
        puts "relief: $direction edge at ($cx, $cy), $relieved; overflow [format %.0f $overflow]"
      }
    }
    # The report written as the trials' session closed named 2 of the 4 edges left in T13, so a
    # further pass routes around what is left and writes the next round's report.
    global_route -end_incremental
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $report
    set state [follow_edits]
    set overflow [dict get $state overflow]
    puts "relief: round $round, $kept moves kept of $trials tried, overflow [format %.0f $overflow] tracks on [dict get $state edges] edges"
  }
  global_route -end_incremental -congestion_report_file $report
  return [dict create overflow [expr {round([dict get $state overflow])}] edges [dict get $state edges] \
    setup [dict get $state setup] hold [dict get $state hold]]
}
