source flow/common/load.tcl

proc fail_check {message} {
  error "flow check: $message"
}

# every endpoint is timed and every clock pin has a clock
proc check_constraints {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
  set text [read [set handle [open $file r]]]
  close $handle
  set gaps [regexp -all -line {^Warning: There (is|are) \d+} $text]
  if {$gaps > 0} {
    fail_check "check_setup found $gaps kinds of gaps, see $file"
  }
}

# macros and hardened blocks: fixed, inside the core, on the grid, R0 or MY, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
      fail_check "macro $name is not fixed"
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      fail_check "macro $name is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail_check "macro $name is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail_check "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail_check "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [llength $boxes]
}

# every supply pin on its net, and each supply net one connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    fail_check "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

load_stage $::env(CHECK_STAGE)
check_constraints $reports_dir/checks.setup.txt
set macros [check_macros]
check_supplies
puts "flow checks passed: constraints, $macros macros, supplies"
