# registers and blocks that a clock net reaches through the tree's buffers
proc clock_net_sinks {root_net} {
  set sinks {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

# metal of a net's routing as {layer x0 y0 x1 y1}, vias as their metal ends
proc net_metal {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set shape [odb::dbShape]
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# supply metal, vias included, that comes within a margin of a box
proc special_metal_near {net box margin} {
  lassign $box x0 y0 x1 y1
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set bounds [$sbox getBox]
      if {[$bounds xMax] < $x0 - $margin || [$bounds xMin] > $x1 + $margin
          || [$bounds yMax] < $y0 - $margin || [$bounds yMin] > $y1 + $margin} {
        continue
      }
      if {![$sbox isVia]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return $shapes
}

proc box_gap {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b layer bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# For each layer of a net's routing: the rule's width and spacing, and the least gap from the net's
# metal to other metal on that layer (signal and supply wires), with the nearest net. Returns the
# number of layers where a gap is under the rule's spacing.
proc report_net_rule {file net} {
  set block [ord::get_db_block]
  set margin 500
  set mine [net_metal $net]
  set box [list 1e12 1e12 -1e12 -1e12]
  foreach shape $mine {
    lassign $shape layer x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
  lassign $box bx0 by0 bx1 by1

  set others {}
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    if {[$other isSpecial]} {
      foreach shape [special_metal_near $other $box $margin] {
        lappend others [concat $shape [list [$other getName]]]
      }
      continue
    }
    foreach shape [net_metal $other] {
      lassign $shape layer x0 y0 x1 y1
      if {$x1 >= $bx0 - $margin && $x0 <= $bx1 + $margin && $y1 >= $by0 - $margin && $y0 <= $by1 + $margin} {
        lappend others [concat $shape [list [$other getName]]]
      }
    }
  }

  set nearest [dict create]
  foreach shape $mine {
    set layer [lindex $shape 0]
    foreach other $others {
      if {[lindex $other 0] ne $layer} {
        continue
      }
      set gap [box_gap $shape $other]
      if {![dict exists $nearest $layer] || $gap < [lindex [dict get $nearest $layer] 0]} {
        dict set nearest $layer [list $gap [lindex $other 5]]
      }
    }
  }

  set rule [$net getNonDefaultRule]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "net [$net getName]"
  puts $out "rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
  puts $out [format "%-6s %9s %11s %9s  %s" layer width_nm spacing_nm gap_nm nearest_net]
  set short 0
  foreach layer [lsort [dict keys $nearest]] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [$tech_layer getWidth]
    set spacing [$tech_layer getSpacing]
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule ne "NULL"} {
        set width [$layer_rule getWidth]
        set spacing [$layer_rule getSpacing]
      }
    }
    lassign [dict get $nearest $layer] gap neighbour
    if {$gap < $spacing} {
      incr short
    }
    set scale [expr {1000.0 / $dbu}]
    puts $out [format "%-6s %9.0f %11.0f %9.0f  %s" $layer [expr {$width * $scale}] [expr {$spacing * $scale}] \
      [expr {$gap * $scale}] $neighbour]
  }
  close $out
  return $short
}

# worst setup and hold of the paths that a clock net's registers capture and launch, at each corner
proc report_sink_slacks {file sinks corners} {
  set cells [get_cells $sinks]
  set out [open $file w]
  puts $out "registers [llength $sinks]"
  puts $out [format "%-6s %-6s %16s %15s" corner check captured_wns_ps launched_wns_ps]
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      set row {}
      foreach side {-to -from} {
        set path [lindex [find_timing_paths $side $cells -path_delay $delay -corner $corner] 0]
        lappend row [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
      }
      puts $out [format "%-6s %-6s %16s %15s" $corner $check {*}$row]
    }
  }
  close $out
}
