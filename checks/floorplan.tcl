proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 2
  }
  return $::env($name)
}

set level [input CHECK_LEVEL]
set def_file [input CHECK_DEF]
set lef_files [input CHECK_LEFS]
set settings_files [input CHECK_SETTINGS]
set chains_file [input CHECK_CHAINS]
set stage [input CHECK_STAGE]

set passed 0
set failed 0

proc report {ok name text} {
  if {$ok} {
    incr ::passed
    puts [format "pass  %-22s %s" $name $text]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $text]
  }
}

# a check that stops with a Tcl error fails instead of passing unseen
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $name "could not run: [lindex [split $message \n] 0]"
  }
}

foreach file [concat $lef_files $settings_files [list $def_file $chains_file]] {
  if {![file readable $file]} {
    puts "FAIL inputs: $file is missing"
    exit 2
  }
}

# targets of the plan
switch $level {
  tqe_port {
    set target_utilization 0.58
    set top_layer M6
    set chain_count 2
  }
  tqe_top {
    set target_utilization 0.52
    set top_layer M7
    set chain_count 10
  }
  default {
    puts "FAIL inputs: unknown level $level"
    exit 2
  }
}
# Utilization is judged on the final database, tree and hold cells included; a placed database
# only shows the figure on its way. The outline comes from an estimate of the final area, so the
# final figure may sit two points either side of the target.
set utilization_tolerance 2.0
set keepout {60.0 30.0 30.0}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set channel_limit 12.0
set pointer_edge_gap 2.0

# flow settings, common first, read apart from the design
interp create settings
foreach file $settings_files {
  if {[catch {settings eval [list source $file]} message]} {
    puts "FAIL inputs: $file does not load: $message"
    exit 2
  }
}
proc setting {name} {
  if {![settings eval [list info exists $name]]} {
    error "$name is not set in the settings"
  }
  return [settings eval [list set $name]]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc layer_range_top {text} {
  if {![regexp {^(M\d+)-(M\d+)$} $text -> low high]} {
    error "layer range '$text' does not parse"
  }
  return $high
}

# design
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL inputs: $def_file gives no design"
  exit 2
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc signal_bterms {} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
      lappend result $bterm
    }
  }
  return $result
}

proc instances_of_master {pattern} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# routed segments of a net: layer and end points in database units
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] > 0 && [lindex $previous 0] eq [$layer getName]} {
        lappend segments [concat [$layer getName] [lindex $previous 1] $point]
      }
      set previous [list [$layer getName] $point]
    }
  }
  return $segments
}

# settings against the plan
check settings_utilization {
  set value [setting utilization]
  if {![string is double -strict $value]} {
    error "utilization '$value' is not a number"
  }
  report [expr {abs($value - $target_utilization) < 1e-6}] settings_utilization \
    "utilization $value, plan [format %.2f $target_utilization]"
}

check settings_layers {
  set signal [setting signal_layers]
  set clock [setting clock_layers]
  set signal_top [layer_range_top $signal]
  set clock_top [layer_range_top $clock]
  set ok [expr {[layer_number $signal_top] == [layer_number $top_layer] && [layer_number $clock_top] <= [layer_number $top_layer]}]
  report $ok settings_layers "signal $signal, clock $clock, plan up to $top_layer"
}

if {$level eq "tqe_top"} {
  check settings_keepout {
    set values [list [setting keepout_from_west] [setting keepout_width] [setting keepout_height]]
    set ok 1
    foreach value $values expected $keepout {
      if {![string is double -strict $value] || abs($value - $expected) > 1e-6} {
        set ok 0
      }
    }
    set layers [setting keepout_layers]
    if {[lsort $layers] ne [lsort $keepout_layers]} {
      set ok 0
    }
    report $ok settings_keepout "from west, width, height [join $values {, }] um on $layers"
  }
}

# utilization as the plan defines it
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  set partition_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "tqe_port"} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    error "no core area"
  }
  if {$level eq "tqe_port"} {
    set own $core_area
    set used $cell_area
  } else {
    lassign $keepout from_west width height
    set own [expr {$core_area - $partition_area - $width * $height}]
    set used [expr {$cell_area + $macro_area}]
  }
  set percent [expr {100.0 * $used / $own}]
  set target [expr {100.0 * $target_utilization}]
  set text [format "%.1f%% (%.0f of %.0f um2), target %.0f%% +- %.1f" $percent $used $own $target $utilization_tolerance]
  if {$stage eq "final"} {
    report [expr {abs($percent - $target) <= $utilization_tolerance}] utilization $text
  } else {
    puts [format "note  %-22s %s, judged on the final database" utilization "$text at $stage"]
  }
}

# keep-out for the process monitor and thermal sensor
if {$level eq "tqe_top"} {
  lassign $keepout from_west width height
  set keep_x0 [expr {$die_x0 + int(round($from_west * $dbu))}]
  set keep_x1 [expr {$keep_x0 + int(round($width * $dbu))}]
  set keep_y1 $die_y1
  set keep_y0 [expr {$keep_y1 - int(round($height * $dbu))}]

  proc covers {box x0 y0 x1 y1} {
    return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
  }
  proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
  }

  check keepout_placement {
    set found 0
    foreach blockage [$block getBlockages] {
      if {[covers [$blockage getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr found
      }
    }
    report [expr {$found > 0}] keepout_placement \
      "$found placement blockages cover ([um $keep_x0] [um $keep_y0]) to ([um $keep_x1] [um $keep_y1])"
  }

  check keepout_routing {
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [covers $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend covered [$layer getName]
      }
    }
    set missing {}
    foreach layer $keepout_layers {
      if {[lsearch -exact $covered $layer] < 0} {
        lappend missing $layer
      }
    }
    if {[llength $missing] == 0} {
      report 1 keepout_routing "routing blockages on [join $keepout_layers {, }]"
    } else {
      report 0 keepout_routing "no routing blockage on [join $missing {, }]"
    }
  }

  check keepout_empty {
    set inside {}
    set counted 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      incr counted
      if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend inside [$inst getName]
      }
    }
    foreach bterm [signal_bterms] {
      foreach bpin [$bterm getBPins] {
        if {[overlaps [$bpin getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          lappend inside "pin [$bterm getName]"
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      foreach segment [wire_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        if {[expr {min($x0, $x1)}] < $keep_x1 && $keep_x0 < [expr {max($x0, $x1)}] + 1 &&
            [expr {min($y0, $y1)}] < $keep_y1 && $keep_y0 < [expr {max($y0, $y1)}] + 1} {
          lappend inside "wire of [$net getName]"
          break
        }
      }
    }
    if {$counted == 0} {
      error "no placed instance"
    }
    report [expr {[llength $inside] == 0}] keepout_empty \
      "[llength $inside] cells, pins or signal wires inside[expr {[llength $inside] ? ", such as [lrange $inside 0 3]" : ""}]"
  }

  # Supply shapes in the square: none may lie on the layers that the keep-out blocks. The line
  # lists what does cross it, as stripes and vias by layer and rail, with the stripes' widths.
  check keepout_supply {
    set stripes [dict create]
    set vias [dict create]
    set supply_nets 0
    foreach net [$block getNets] {
      if {![$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        continue
      }
      incr supply_nets
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            if {$via eq "NULL"} {
              error "a via of [$net getName] has no definition"
            }
            set centre [$sbox getViaXY]
            set cx [lindex $centre 0]
            set cy [lindex $centre 1]
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq "NULL"} {
                continue
              }
              if {[$box xMin] + $cx < $keep_x1 && $keep_x0 < [$box xMax] + $cx &&
                  [$box yMin] + $cy < $keep_y1 && $keep_y0 < [$box yMax] + $cy} {
                dict incr vias "[[$box getTechLayer] getName] [$net getName]"
              }
            }
          } elseif {[overlaps $sbox $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
            set width [um [expr {min([$sbox getDX], [$sbox getDY])}]]
            dict lappend stripes "[[$sbox getTechLayer] getName] [$net getName]" $width
          }
        }
      }
    }
    if {$supply_nets == 0} {
      error "no supply net in the database"
    }
    set listed {}
    set blocked {}
    foreach key [lsort [dict keys $stripes]] {
      set widths [lsort -unique -real [dict get $stripes $key]]
      lappend listed "$key [llength [dict get $stripes $key]] stripes [join $widths /] um"
    }
    foreach key [lsort [dict keys $vias]] {
      lappend listed "$key [dict get $vias $key] via shapes"
    }
    foreach key [concat [dict keys $stripes] [dict keys $vias]] {
      if {[lsearch -exact $keepout_layers [lindex $key 0]] >= 0} {
        lappend blocked $key
      }
    }
    set text [expr {[llength $listed] ? [join $listed {; }] : "no supply shape"}]
    if {[llength $blocked] == 0} {
      report 1 keepout_supply "none on [join $keepout_layers {, }]; inside: $text"
    } else {
      report 0 keepout_supply "supply shapes on blocked layers: [join [lsort -unique $blocked] {, }]; inside: $text"
    }
  }
}

# pin sides and layers
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return [list none none]
  }
  set bpin [lindex $bpins 0]
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  if {[$box xMin] == $die_x0} {
    set edge west
  } elseif {[$box xMax] == $die_x1} {
    set edge east
  } elseif {[$box yMin] == $die_y0} {
    set edge south
  } elseif {[$box yMax] == $die_y1} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level eq "tqe_port"} {
  set side_rules {
    {mac_rx_* west}
    {mac_tx_* west}
    {* east}
  }
} else {
  set side_rules {
    {p[0-3]_rx_* west}
    {p[0-3]_tx_* west}
    {be_* east}
    {dma_* east}
    {reg_* north}
    {clk_* north}
    {rst_* north}
    {scan_* south}
  }
}
array set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

check pin_sides {
  set wrong {}
  set count 0
  set pin_data [dict create]
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set expected ""
    foreach rule $side_rules {
      if {[string match [lindex $rule 0] $name]} {
        set expected [lindex $rule 1]
        break
      }
    }
    if {$expected eq ""} {
      lappend wrong "$name (no rule)"
      continue
    }
    lassign [pin_edge $bterm] edge layer x y
    dict set pin_data $name [list $edge $layer $x $y]
    incr count
    if {$edge ne $expected} {
      lappend wrong "$name on $edge, not $expected"
    } elseif {[lsearch -exact $edge_layers($edge) $layer] < 0} {
      lappend wrong "$name on $layer at the $edge edge"
    }
  }
  if {$count == 0} {
    error "no signal pins"
  }
  report [expr {[llength $wrong] == 0}] pin_sides \
    "$count pins, [llength $wrong] off their edge or layer[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# y of the pins whose names match, in microns
proc pin_span {pattern} {
  set values {}
  dict for {name data} $::pin_data {
    if {[string match $pattern $name]} {
      lappend values [um [lindex $data 3]]
    }
  }
  if {[llength $values] == 0} {
    error "no pins match $pattern"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$level eq "tqe_port"} {
  check pin_order {
    set middle [expr {[um $die_y0] + $die_height / 2.0}]
    lassign [pin_span mac_rx_*] rx_low rx_high
    lassign [pin_span mac_tx_*] tx_low tx_high
    report [expr {$rx_high <= $middle && $tx_low >= $middle}] pin_order \
      [format "receive %.1f to %.1f, transmit %.1f to %.1f, middle %.1f um" $rx_low $rx_high $tx_low $tx_high $middle]
  }
} else {
  check pin_order {
    set spans {}
    set ok 1
    set previous -1e30
    for {set port 0} {$port < 4} {incr port} {
      lassign [pin_span p${port}_*] low high
      if {$low <= $previous} {
        set ok 0
      }
      set previous $high
      lappend spans [format "p%d %.0f-%.0f" $port $low $high]
    }
    report $ok pin_order "MAC ports south to north: [join $spans {, }] um"
  }

  check clock_pins {
    lassign $keepout from_west width
    set east_of [expr {[um $die_x0] + $from_west + $width}]
    set west_most 1e30
    dict for {name data} $pin_data {
      if {[string match clk_* $name]} {
        set west_most [expr {min($west_most, [um [lindex $data 2]])}]
      }
    }
    if {$west_most == 1e30} {
      error "no clock pins"
    }
    report [expr {$west_most >= $east_of}] clock_pins \
      [format "westmost clock pin at x %.1f, keep-out ends at %.1f um" $west_most $east_of]
  }
}

# macros and partitions
if {$level eq "tqe_top"} {
  # function, instance pattern, column, orientation
  set macro_rules {
    {submission0 {u_sq_buffer.g_macro\[0\]*} west MY}
    {submission1 {u_sq_buffer.g_macro\[1\]*} west MY}
    {tracker_row {u_tracker.*} west MY}
    {tracker_length {u_tracker.*} west MY}
    {submission2 {u_sq_buffer.g_macro\[2\]*} east R0}
    {submission3 {u_sq_buffer.g_macro\[3\]*} east R0}
    {completion {u_cq_buffer.*} east R0}
    {pointer {u_ptr_table.*} north R0}
  }

  check macros {
    set macros {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] ne "tqe_port"} {
        lappend macros $inst
      }
    }
    set problems {}
    set used {}
    set column_x [dict create west {} east {}]
    foreach rule $macro_rules {
      lassign $rule function pattern column orientations
      set match ""
      foreach inst $macros {
        if {[string match $pattern [plain_name [$inst getName]]] && [lsearch -exact $used $inst] < 0} {
          set match $inst
          break
        }
      }
      if {$match eq ""} {
        lappend problems "no $function macro"
        continue
      }
      lappend used $match
      set orient [$match getOrient]
      if {[lsearch -exact {R0 MY} $orient] < 0 || [lsearch -exact $orientations $orient] < 0} {
        lappend problems "$function $orient"
      }
      set box [$match getBBox]
      if {$column eq "north"} {
        set pointer_box $box
      } else {
        dict lappend column_x $column [$box xMin]
      }
    }

    # The pointer table stands in the north-east corner of the north strip, against the core's
    # north edge, between the partitions' east edge and the west macro column.
    if {[info exists pointer_box]} {
      set stack_top 0
      set stack_east 0
      foreach inst [instances_of_master tqe_port] {
        set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
        set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
      }
      set west_x [lindex [lsort -integer [dict get $column_x west]] 0]
      set core_top [[$block getCoreArea] yMax]
      if {$stack_top == 0 || $west_x eq ""} {
        lappend problems "no partition stack or west column to place the pointer table against"
      } else {
        if {[$pointer_box yMin] < $stack_top} {
          lappend problems "pointer below the north strip"
        }
        if {[$pointer_box xMin] < $stack_east || [$pointer_box xMax] > $west_x} {
          lappend problems "pointer outside the partitions' east edge and the west column"
        }
        if {[um [expr {$core_top - [$pointer_box yMax]}]] > $pointer_edge_gap} {
          lappend problems "pointer [format %.1f [um [expr {$core_top - [$pointer_box yMax]}]]] um from the north edge"
        }
      }
    }
    foreach inst $macros {
      if {[lsearch -exact $used $inst] < 0} {
        lappend problems "[$inst getName] in no column"
      }
    }
    foreach column {west east} {
      if {[llength [lsort -unique [dict get $column_x $column]]] > 1} {
        lappend problems "$column column not aligned"
      }
    }
    set west [lindex [dict get $column_x west] 0]
    set east [lindex [dict get $column_x east] 0]
    if {$west ne "" && $east ne "" && $west >= $east} {
      lappend problems "west column east of the east column"
    }
    report [expr {[llength $problems] == 0}] macros \
      "[llength $macros] macros, [llength $problems] off the plan[expr {[llength $problems] ? ": [lrange $problems 0 3]" : ""}]"
  }

  check partitions {
    set problems {}
    set boxes {}
    for {set port 0} {$port < 4} {incr port} {
      set inst [$block findInst u_port$port]
      if {$inst eq "NULL"} {
        lappend problems "no u_port$port"
        continue
      }
      if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
        lappend problems "u_port$port [$inst getOrient]"
      }
      lappend boxes [$inst getBBox]
    }
    set channels {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set below [lindex $boxes [expr {$index - 1}]]
      set above [lindex $boxes $index]
      set channel [um [expr {[$above yMin] - [$below yMax]}]]
      lappend channels [format %.1f $channel]
      if {$channel < 0 || $channel > $channel_limit} {
        lappend problems "channel $channel um"
      }
      if {[$above xMin] != [$below xMin]} {
        lappend problems "u_port$index not stacked"
      }
    }
    report [expr {[llength $problems] == 0 && [llength $boxes] == 4}] partitions \
      "[llength $boxes] partitions, port 0 south, channels [join $channels {, }] um (at most $channel_limit)[expr {[llength $problems] ? ": [lrange $problems 0 3]" : ""}]"
  }
}

# routing layers in the design
check routing_layers {
  set limit [layer_number $top_layer]
  set high {}
  set pins 0
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[layer_number [[$box getTechLayer] getName]] > $limit} {
          lappend high "pin [$bterm getName]"
        }
      }
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set segments [wire_segments $net]
    if {[llength $segments] == 0} {
      continue
    }
    incr wires
    foreach segment $segments {
      if {[layer_number [lindex $segment 0]] > $limit} {
        lappend high "wire [$net getName]"
        break
      }
    }
  }
  if {$pins == 0} {
    error "no pin shapes"
  }
  report [expr {[llength $high] == 0}] routing_layers \
    "$pins pin shapes and $wires routed nets, [llength $high] above $top_layer"
}

# scan chains
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set through [$driver findITerm CLK]
    } else {
      set through [single_input $driver]
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# chain elements fed from a net, through buffers and inverters: scan inputs of flops and
# partitions, and scan output ports
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend sinks [list flop $inst]
        }
      } elseif {$master eq "tqe_port"} {
        if {[string match scan_in* $pin]} {
          lappend sinks [list partition $inst $pin]
        }
      } elseif {[single_input $inst] ne "NULL" && ![[$inst getMaster] isSequential]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

proc trace_chain {in_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $in_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$in_name is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set partitions {}
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      error "$in_name: [llength $sinks] chain elements after [llength $flops] flops"
    }
    lassign [lindex $sinks 0] kind object pin
    switch $kind {
      port {
        return [list $flops $partitions $object]
      }
      flop {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      partition {
        set out_pin [string map {scan_in scan_out} $pin]
        lappend partitions "[$object getName]/$out_pin"
        set net [[$object findITerm $out_pin] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "$in_name: chain ends on an unconnected output"
    }
  }
  error "$in_name does not end"
}

proc read_chain_report {file} {
  set handle [open $file r]
  set lines [split [read $handle] \n]
  close $handle
  set chains [dict create]
  set section ""
  foreach line $lines {
    if {[string match "chain clock*" $line]} {
      set section header
      continue
    }
    if {[string match "chain position*" $line]} {
      set section members
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {$section eq "header"} {
      if {[llength $line] != 6} {
        error "chain report line '$line' does not parse"
      }
      lassign $line index clock in_name out_name count inverter
      dict set chains $index [dict create clock $clock in $in_name out $out_name count $count flops {}]
    } elseif {$section eq "members"} {
      if {[scan $line "%d %d %s %d" index position flop inverted] != 4} {
        error "chain report line '$line' does not parse"
      }
      dict with chains $index {
        lappend flops $flop
      }
    } else {
      error "chain report line '$line' comes before a header"
    }
  }
  return $chains
}

check scan_chains {
  set problems {}
  set traced {}
  set on_chain [dict create]
  set own_chains 0
  for {set index 0} {$index < $chain_count} {incr index} {
    if {[catch {trace_chain "scan_in\[$index\]"} result]} {
      lappend problems $result
      continue
    }
    lassign $result flops partitions out_name
    if {$out_name ne "scan_out\[$index\]"} {
      lappend problems "scan_in\[$index\] reaches $out_name"
    }
    set clocks {}
    foreach flop $flops {
      dict set on_chain [$flop getName] $index
      lappend clocks [clock_port [$flop findITerm CLK]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $flops] > 0} {
      incr own_chains
      if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        lappend problems "chain $index mixes clocks {$clocks}"
      }
    }
    if {$level eq "tqe_top" && $index < 8} {
      set expected "u_port[expr {$index / 2}]/scan_out\[[expr {$index % 2}]\]"
      if {$partitions ne [list $expected] || [llength $flops] > 0} {
        lappend problems "chain $index runs through {$partitions} and [llength $flops] flops, not $expected"
      }
    } elseif {[llength $partitions] > 0 || [llength $flops] == 0} {
      lappend problems "chain $index has [llength $flops] flops and partitions {$partitions}"
    }
    lappend traced [list $index [llength $flops] [lindex $clocks 0] $flops]
  }
  set scan_flops [instances_of_master SDF*]
  set plain_flops [concat [instances_of_master DFF*] [instances_of_master DHL*] [instances_of_master DLL*]]
  set off_chain 0
  foreach flop $scan_flops {
    if {![dict exists $on_chain [$flop getName]]} {
      incr off_chain
    }
  }
  if {[llength $scan_flops] == 0} {
    error "no scan flops"
  }
  if {$off_chain > 0} {
    lappend problems "$off_chain scan flops on no chain"
  }
  if {[llength $plain_flops] > 0} {
    lappend problems "[llength $plain_flops] flops without scan"
  }
  set summary [lmap entry $traced {format "%d:%s %d" [lindex $entry 0] [expr {[lindex $entry 2] eq "" ? "-" : [lindex $entry 2]}] [lindex $entry 1]}]
  report [expr {[llength $problems] == 0}] scan_chains \
    "$chain_count chains ([join $summary {, }]), [llength $scan_flops] scan flops[expr {[llength $problems] ? "; [lrange $problems 0 3]" : ""}]"

  # the chain report, which the shift simulation reads, must list the same flops in the same order
  set reported [read_chain_report $chains_file]
  set mismatches {}
  set own_reported 0
  foreach entry $traced {
    lassign $entry index count clock flops
    if {$count == 0} {
      continue
    }
    set match ""
    dict for {number data} $reported {
      if {[dict get $data in] eq "scan_in\[$index\]"} {
        set match $data
      }
    }
    if {$match eq ""} {
      lappend mismatches "chain $index missing"
      continue
    }
    incr own_reported
    set names [lmap flop $flops {$flop getName}]
    if {[dict get $match clock] ne $clock || [dict get $match count] != $count} {
      lappend mismatches "chain $index differs in clock or length"
    } elseif {[dict get $match flops] ne $names} {
      set position 0
      foreach listed [dict get $match flops] traced_name $names {
        if {$listed ne $traced_name} {
          break
        }
        incr position
      }
      lappend mismatches "chain $index differs from position $position ($listed listed, $traced_name traced)"
    }
  }
  if {[dict size $reported] != $own_reported} {
    lappend mismatches "[dict size $reported] chains reported, $own_reported traced"
  }
  report [expr {[llength $mismatches] == 0}] chain_report \
    "[dict size $reported] chains in [file tail $chains_file][expr {[llength $mismatches] ? ": [lrange $mismatches 0 3]" : " match the design"}]"
}

puts "floorplan checks of $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
