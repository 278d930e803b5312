# bus bits in index order, buses in name order
proc ordered_ports {patterns} {
  set keyed [dict create]
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set base $name
      set index -1
    }
    dict set keyed $name [list $base $index $name]
  }
  set result {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 [dict values $keyed]]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# track centres of a layer across an edge, in microns, between two coordinates along it
proc edge_tracks {layer_name side from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$side eq "west" || $side eq "east"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach value $coordinates {
    set micron [expr {double($value) / $dbu}]
    if {$micron >= $from && $micron <= $to} {
      lappend tracks $micron
    }
  }
  return $tracks
}

proc edge_position {side} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  switch $side {
    west {return [expr {double([$die xMin]) / $dbu}]}
    east {return [expr {double([$die xMax]) / $dbu}]}
    south {return [expr {double([$die yMin]) / $dbu}]}
    north {return [expr {double([$die yMax]) / $dbu}]}
  }
  error "unknown edge $side"
}

proc place_pin_at {port side layer along} {
  set edge [edge_position $side]
  if {$side eq "west" || $side eq "east"} {
    set location [list $edge $along]
  } else {
    set location [list $along $edge]
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# ports in the given order, spread evenly over a stretch of one edge
proc spread_pins {ports side layer from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set tracks [edge_tracks $layer $side $from $to]
  set available [llength $tracks]
  if {$available < $count} {
    error "$count pins do not fit on $available $layer tracks of the $side edge between $from and $to"
  }
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {int(($index + 0.5) * $available / $count)}]
    place_pin_at [lindex $ports $index] $side $layer [lindex $tracks $track]
  }
}

# every port must have been placed by the rules of the level
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin, such as [lrange $missing 0 4]"
  }
}
