# functional patch of a routed database: the patch file comes from eco_patch.py

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the layout does not hold"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch names instance $name, which the layout does not hold"
  }
  return $inst
}

# A register or clock gate of the new netlist gets its name as the layout holds those of the release,
# with the brackets of its bus index escaped. Unescaped, the extraction and the netlist named its
# pins differently, and sign-off found 184 nets of the new flops without parasitics.
proc layout_name {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the libraries"
  }
  return $master
}

# A dont-touch net, such as a port net that the flow keeps unbuffered, takes or loses a pin of the
# patch with its flag lifted for that edit alone.
proc edit_pin {iterm net} {
  set old [$iterm getNet]
  set flagged {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && $touched ne "" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend flagged $touched
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach touched $flagged {
    $touched setDoNotTouch 1
  }
}

proc is_buffer_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [regexp {^BUF} [$master getName]]}]
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# the output port takes the new function at the input of its port buffers; a port without a
# buffer gets one, and the old driver keeps its other loads on a net of its own
proc connect_output_port {name net touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "patch names port $name, which the layout does not hold"
  }
  set port_net [$bterm getNet]
  lassign [net_driver $port_net] kind driver
  if {$kind eq "pin" && [is_buffer_cell [$driver getInst]]} {
    set buffer [$driver getInst]
    while 1 {
      set input [clock_through_pin $buffer]
      lassign [net_driver [$input getNet]] kind upstream
      if {$kind ne "pin" || ![is_buffer_cell [$upstream getInst]]} {
        break
      }
      set upstream_net [$input getNet]
      if {[llength [$upstream_net getBTerms]] > 0 || [llength [$upstream_net getITerms]] != 2} {
        break
      }
      set buffer [$upstream getInst]
    }
    set input [clock_through_pin $buffer]
    lappend touched [[$input getNet] getName]
    edit_pin $input $net
    return ""
  }
  set kept [new_net ${name}_internal]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  lappend touched [$kept getName]
  set buffer [odb::dbInst_create $block [eco_master BUFx4f_ASAP7_75t_R] eco_port_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return [$buffer getName]
}

# cells that drive nothing are removed, and the nets that fed them are looked at in turn
proc sweep_dead_logic {net_names} {
  set block [ord::get_db_block]
  set removed {}
  set pending $net_names
  while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [net_has_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set live 0
      set inputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
          continue
        }
        if {[$pin isOutputSignal] && [net_has_loads $pin_net]} {
          set live 1
        } elseif {[$pin isInputSignal]} {
          lappend inputs [$pin_net getName]
        }
      }
      if {$live} {
        continue
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# the cells that sweep_dead_logic would remove from these nets on, left in place
proc dead_logic {net_names} {
  set block [ord::get_db_block]
  set dead [dict create]
  set pending $net_names
  while {[llength $pending] > 0} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [net_live $net $dead]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $dead [$inst getName]] || [$master isBlock] || [$master isSequential]
          || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set live 0
      set inputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
          continue
        }
        if {[$pin isOutputSignal] && [net_live $pin_net $dead]} {
          set live 1
        } elseif {[$pin isInputSignal]} {
          lappend inputs [$pin_net getName]
        }
      }
      if {!$live} {
        dict set dead [$inst getName] 1
        lappend pending {*}$inputs
      }
    }
  }
  return [dict keys $dead]
}

# a net with a port or a load that is not among the dead cells
proc net_live {net dead} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# a cell's function and drive, whatever its threshold
proc cell_family {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} family
  return $family
}

# A new logic cell whose function and drive a dead cell has, within the radius of the new cell's
# place, takes that dead cell instead: the dead cell, which stays where it stands, gets the new
# cell's connections, and the new cell goes. Pairs are taken nearest first. The patch then adds and
# removes fewer cells, and the new logic keeps the places of the logic that it replaces. Returns the
# new cells left, the pairs taken and the nets that the reused cells let go.
proc reuse_dead_cells {insts dead radius_um} {
  set block [ord::get_db_block]
  set radius [expr {$radius_um * [$block getDbUnitsPerMicron]}]
  set names [lmap inst $insts {$inst getName}]
  set by_family [dict create]
  foreach name $dead {
    set inst [$block findInst $name]
    dict lappend by_family [cell_family [[$inst getMaster] getName]] $inst
  }
  set pairs {}
  foreach inst $insts {
    set master [$inst getMaster]
    if {![string match eco_cell_* [$inst getName]] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set family [cell_family [$master getName]]
    if {![dict exists $by_family $family]} {
      continue
    }
    lassign [inst_center $inst] x y
    foreach candidate [dict get $by_family $family] {
      lassign [inst_center $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance <= $radius} {
        lappend pairs [list $distance [$inst getName] [$candidate getName]]
      }
    }
  }
  set taken [dict create]
  set reused {}
  set freed {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance new_name dead_name
    if {[dict exists $taken $new_name] || [dict exists $taken $dead_name]} {
      continue
    }
    dict set taken $new_name 1
    dict set taken $dead_name 1
    set fresh [$block findInst $new_name]
    set old [$block findInst $dead_name]
    set connections {}
    foreach iterm [$fresh getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend freed [$net getName]
      edit_pin $iterm ""
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    foreach iterm [$fresh getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        edit_pin $iterm ""
      }
    }
    odb::dbInst_destroy $fresh
    foreach {pin net} $connections {
      set iterm [$old findITerm $pin]
      if {$iterm eq "NULL"} {
        error "reused cell $dead_name has no pin $pin"
      }
      edit_pin $iterm $net
    }
    lappend reused [list $new_name $dead_name [format %.2f [expr {$distance / double([$block getDbUnitsPerMicron])}]]]
  }
  set left {}
  foreach inst $insts name $names {
    if {![dict exists $taken $name]} {
      lappend left $inst
    }
  }
  # the freed nets that still exist, for the sweep
  set freed [lsearch -all -inline -not -exact [lmap name [lsort -unique $freed] {
    expr {[$block findNet $name] eq "NULL" ? "" : $name}}] ""]
  return [list $left $reused $freed]
}

# the port or clock gate from which a flop's clock comes, through the tree's buffers
proc clock_source_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return "port [$driver getName]"
    }
    if {$kind ne "pin"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return "gate [$source getName]"
    }
    set through [clock_through_pin $source]
    if {$through eq "NULL"} {
      break
    }
    set net [$through getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop's clock pin joins the leaf net of the nearest flop on the same source
proc connect_clock_near {inst key flops_by_key} {
  if {![dict exists $flops_by_key $key]} {
    error "no flop of the layout is clocked from $key, as [$inst getName] must be"
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e30
  foreach other [dict get $flops_by_key $key] {
    if {$other eq $inst} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect [[$best findITerm CLK] getNet]
  return [[$best findITerm CLK] getNet]
}

proc neighbour_points {inst placed largest} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $largest} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set other_name [$other_inst getName]
      if {[dict exists $placed $other_name] && ![dict get $placed $other_name]} {
        continue
      }
      lappend points [inst_center $other_inst]
    }
    foreach bterm [$net getBTerms] {
      lappend points [pin_center $bterm]
    }
  }
  return $points
}

# New cells start at the mean place of the pins of their nets, cells that only meet other new
# cells at the mean of theirs; the legalizer then finds them a site. Nets of more than 32 pins,
# such as the scan enable and clock leaves, count only for a cell that has no other.
proc place_new_cells {insts} {
  set placed [dict create]
  foreach inst $insts {
    dict set placed [$inst getName] 0
  }
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $insts {
      set points [neighbour_points $inst $placed 32]
      if {[llength $points] == 0} {
        set points [neighbour_points $inst $placed 1000000]
      }
      if {[llength $points] == 0} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set master [$inst getMaster]
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $insts {
    if {![dict get $placed [$inst getName]]} {
      error "new cell [$inst getName] has no placed neighbour"
    }
  }
}

# the scan input that follows a flop in its chain: a flop's SI, or the port path's first cell
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set next [next_in_chain $net]
  if {$next ne ""} {
    return [$next findITerm SI]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set probe $inst
    for {set depth 0} {$depth < 8} {incr depth} {
      if {[[$probe getMaster] isSequential] || [clock_through_pin $probe] eq "NULL"} {
        break
      }
      set output ""
      foreach pin [$probe getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} {
        break
      }
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $iterm
        }
      }
      set loads [lsearch -all -inline -not [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] ""]
      if {[llength $loads] != 1} {
        break
      }
      set probe [[lindex $loads 0] getInst]
    }
  }
  return NULL
}

# inversions on the way from a chain's last flop to its scan output port
proc chain_end_inverters {out_name} {
  set net [[[ord::get_db_block] findBTerm $out_name] getNet]
  set inverters 0
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      break
    }
    set through [clock_through_pin $inst]
    if {$through eq "NULL"} {
      break
    }
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      incr inverters
    }
    lappend cells $inst
    set net [$through getNet]
  }
  return [list $inverters $cells]
}

# Every chain must read out as shifted in: with a flop more or less, the cell that drives the
# scan output port is swapped between an inverter and a buffer of the same drive.
proc balance_chain_ends {chains} {
  set swapped {}
  foreach chain $chains {
    lassign $chain clock in_name out_name
    set length [llength [chain_flops $in_name]]
    lassign [chain_end_inverters $out_name] inverters cells
    if {($length + $inverters) % 2 == 0} {
      continue
    }
    if {[llength $cells] == 0} {
      error "chain on $in_name has no cell before $out_name to invert with"
    }
    set inst [lindex $cells 0]
    set name [[$inst getMaster] getName]
    if {[regexp {^INVx(\d+)_(ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
      set twin BUFx${drive}_$flavour
    } elseif {[regexp {^BUFx(\d+)f?_(ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
      set twin INVx${drive}_$flavour
    } else {
      error "cell $name before $out_name is neither a buffer nor an inverter"
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      set twin [regsub {x\d+} $twin x2]
    }
    $inst swapMaster [eco_master $twin]
    lappend swapped [list [$inst getName] $name $twin]
  }
  return $swapped
}

proc write_chain_report {chains file} {
  set out [open $file w]
  puts $out "chain clock scan_in scan_out flops inverter"
  set listing {}
  set index 0
  foreach chain $chains {
    lassign $chain clock in_name out_name
    set flops [chain_flops $in_name]
    lassign [chain_end_inverters $out_name] inverters
    puts $out "$index $clock $in_name $out_name [llength $flops] [expr {$inverters % 2}]"
    set position 0
    foreach entry $flops {
      lappend listing "$index $position [[lindex $entry 0] getName] [expr {$position % 2}]"
      incr position
    }
    incr index
  }
  puts $out ""
  puts $out "chain position flop inverted"
  puts $out [join $listing \n]
  close $out
}

proc chain_lengths {chains} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength [chain_flops [lindex $chain 1]]]
  }
  return $lengths
}

# Applies the patch and returns a dict of what it did. New cells stand near their pins, with
# PLACED status, ready for legalization.
proc apply_functional_patch {patch_file chains} {
  global scan_enable_port
  set block [ord::get_db_block]
  source $patch_file
  set lengths_before [chain_lengths $chains]

  # nets
  foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
      error "net $name of the patch is in the layout already"
    }
    odb::dbNet_create $block $name
  }
  set enable_net [[$block findBTerm $scan_enable_port] getNet]

  # registers, as scan flops
  set new_insts {}
  set new_flops {}
  foreach entry $eco_new_registers {
    lassign $entry name master_name clock_key output
    set twin [scan_twin_name $master_name]
    if {$twin eq ""} {
      error "new register $name is a $master_name, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [eco_master $twin] [layout_name $name]]
    [$flop findITerm QN] connect [eco_net $output]
    [$flop findITerm SE] connect $enable_net
    lappend new_insts $flop
    lappend new_flops [list $flop $clock_key]
  }

  # clock gates, each with the scan enable on SE
  set new_gate_nets [dict create]
  set new_gates {}
  foreach entry $eco_new_gates {
    lassign $entry name master_name clock_key output
    set gate [odb::dbInst_create $block [eco_master $master_name] [layout_name $name]]
    [$gate findITerm GCLK] connect [eco_net $output]
    [$gate findITerm SE] connect $enable_net
    lappend new_insts $gate
    lappend new_gates [list $gate $clock_key]
    dict set new_gate_nets $name [eco_net $output]
  }

  # logic
  set index 0
  foreach entry $eco_cells {
    lassign $entry master_name pins
    while {[$block findInst eco_cell_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block [eco_master $master_name] eco_cell_$index]
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "cell $master_name has no pin $pin"
      }
      edit_pin $iterm [eco_net $net_name]
    }
    lappend new_insts $inst
  }

  # compare points onto their new functions
  set touched {}
  foreach entry $eco_points {
    if {[lindex $entry 0] eq "port"} {
      lassign $entry kind port net_name
      set buffer [connect_output_port $port [eco_net $net_name] touched]
      if {$buffer ne ""} {
        lappend new_insts [$block findInst $buffer]
      }
      continue
    }
    lassign $entry kind inst_name pin net_name
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$inst_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
    edit_pin $iterm [eco_net $net_name]
  }

  # nets whose new function every load takes get a new driver; the old one is swept
  foreach entry $eco_rewired_nets {
    lassign $entry net_name driver_name
    set driver [eco_net $driver_name]
    foreach iterm [[eco_net $net_name] getITerms] {
      if {[$iterm isInputSignal]} {
        edit_pin $iterm $driver
      }
    }
    lappend touched $net_name
  }

  # removed registers leave their chain first; whatever fed them only is swept
  set removed_flops {}
  foreach name $eco_removed_registers {
    set flop [eco_inst $name]
    set successor [scan_successor $flop]
    set feed [[$flop findITerm SI] getNet]
    if {$successor ne "NULL" && $feed ne "NULL"} {
      lappend touched [[$successor getNet] getName]
      $successor disconnect
      $successor connect $feed
    }
    lappend removed_flops $flop
  }
  # Dead cells are reused where they can stand in for new ones (a radius over 0), and the rest are
  # swept.
  global eco_reuse_radius
  set reused {}
  set freed {}
  if {$eco_reuse_radius > 0} {
    set dead [dead_logic $touched]
    place_new_cells $new_insts
    lassign [reuse_dead_cells $new_insts $dead $eco_reuse_radius] new_insts reused freed
    puts "eco: [llength $dead] cells left dead by the patch, [llength $reused] of them reused by new cells within $eco_reuse_radius um"
  }
  set swept [sweep_dead_logic [concat $touched $freed]]
  foreach flop $removed_flops {
    set output [[$flop findITerm QN] getNet]
    if {$output ne "NULL" && [net_has_loads $output]} {
      error "register [$flop getName] is gone from the netlist, but its output still has loads"
    }
    set inputs {}
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend swept [list [$flop getName] [[$flop getMaster] getName]]
    odb::dbInst_destroy $flop
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    lappend swept {*}[sweep_dead_logic $inputs]
  }

  # places, then clocks from the nearest flop of the same source
  set new_insts [lsearch -all -inline -not $new_insts ""]
  place_new_cells $new_insts
  set flops_by_key [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      dict lappend flops_by_key [clock_source_key $inst] $inst
    }
  }
  # A new clock gate taps the net eco_gate_tap_levels tree levels above the nearest flop's leaf,
  # so that its own delay and its branch's buffers do not leave its flops behind their neighbours.
  # It climbs only through buffers, and never onto the root buffer's net.
  global eco_gate_tap_levels
  set clock_nets {}
  foreach entry $new_gates {
    lassign $entry gate key
    set tap [connect_clock_near $gate $key $flops_by_key]
    for {set level 0} {$level < $eco_gate_tap_levels} {incr level} {
      lassign [net_driver $tap] kind driver
      if {$kind ne "pin" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set through [clock_through_pin [$driver getInst]]
      if {$through eq "NULL" || [$through getNet] eq "NULL"} {
        break
      }
      set above [$through getNet]
      lassign [net_driver $above] above_kind above_driver
      if {$above_kind ne "pin"} {
        break
      }
      set above_through [clock_through_pin [$above_driver getInst]]
      if {$above_through ne "NULL" && [$above_through getNet] ne "NULL"
          && [lindex [net_driver [$above_through getNet]] 0] eq "port"} {
        break
      }
      set tap $above
    }
    edit_pin [$gate findITerm CLK] $tap
    puts "eco: clock gate [$gate getName] taps [$tap getName], $level levels above its leaf"
    lappend clock_nets [$tap getName]
  }
  set gated_flops [dict create]
  foreach entry $new_flops {
    lassign $entry flop key
    if {[lindex $key 0] eq "gate" && [dict exists $new_gate_nets [lindex $key 1]]} {
      dict lappend gated_flops [lindex $key 1] $flop
      continue
    }
    lappend clock_nets [[connect_clock_near $flop $key $flops_by_key] getName]
  }

  # the flops of a new clock gate hang on buffers of their own, a dozen each, in place order
  global clock_buffers
  set branch_index 0
  dict for {gate_name flops} $gated_flops {
    set gated [dict get $new_gate_nets $gate_name]
    set gate [$block findInst $gate_name]
    set ordered [serpentine_order $flops [inst_center $gate]]
    for {set first 0} {$first < [llength $ordered]} {incr first 12} {
      set group [lrange $ordered $first [expr {$first + 11}]]
      set buffer [odb::dbInst_create $block [eco_master [lindex $clock_buffers 0]] eco_clock_buffer_$branch_index]
      set branch [new_net eco_clock_branch_$branch_index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $branch
      set xs [lmap flop $group {lindex [inst_center $flop] 0}]
      set ys [lmap flop $group {lindex [inst_center $flop] 1}]
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      foreach flop $group {
        [$flop findITerm CLK] connect $branch
      }
      lappend new_insts $buffer
      lappend clock_nets [$branch getName]
      incr branch_index
    }
    $gated setSigType CLOCK
  }
  foreach entry $eco_reclocked_registers {
    lassign $entry name key
    lappend clock_nets [[connect_clock_near [eco_inst $name] $key $flops_by_key] getName]
  }

  # new flops enter their clock's chain after the nearest flop of the same edge
  set flops_by_root [dict create]
  if {[llength $new_flops] > 0} {
    dict for {key insts} $flops_by_key {
      foreach inst $insts {
        dict lappend flops_by_root [clock_root_port [$inst findITerm CLK]] $inst
      }
    }
  }
  foreach entry $new_flops {
    set flop [lindex $entry 0]
    set root [clock_root_port [$flop findITerm CLK]]
    set edge [string range [[$flop getMaster] getName] 0 3]
    lassign [inst_center $flop] x y
    set ranked {}
    if {[dict exists $flops_by_root $root]} {
      foreach inst [dict get $flops_by_root $root] {
        if {[string range [[$inst getMaster] getName] 0 3] ne $edge} {
          continue
        }
        lassign [inst_center $inst] ox oy
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $inst]
      }
    }
    set best ""
    foreach candidate [lsort -real -index 0 $ranked] {
      if {[scan_successor [lindex $candidate 1]] ne "NULL"} {
        set best [lindex $candidate 1]
        break
      }
    }
    if {$best eq ""} {
      error "no chain flop on $root for [$flop getName]"
    }
    set successor [scan_successor $best]
    set feed [$successor getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $feed
  }
  set balanced [balance_chain_ends $chains]

  return [dict create added [lmap inst $new_insts {$inst getName}] swept $swept reused $reused balanced $balanced \
    clock_nets [lsort -unique $clock_nets] lengths_before $lengths_before lengths_after [chain_lengths $chains]]
}

# the patch file, from the release and new synthesized netlists named by the make rule
# The patch is computed again only when the netlists or the program change; its inputs' digest
# is kept beside it.
proc compute_functional_patch {level build_dir corner} {
  set libraries [concat [cell_libraries $corner] [env_list ADDITIONAL_LIBS_[string toupper $corner]]]
  file mkdir $build_dir/reports
  set inputs [list $::env(ECO_OLD_NETLIST) $::env(ECO_NEW_NETLIST) $build_dir/start.v flow/common/eco_patch.py {*}$libraries]
  set digest [lmap line [split [exec sha256sum {*}$inputs] \n] {lindex $line 0}]
  if {[file exists $build_dir/patch.tcl] && [file exists $build_dir/patch.digest]} {
    set handle [open $build_dir/patch.digest r]
    set kept [string trim [read $handle]]
    close $handle
    if {$kept eq $digest} {
      puts "eco patch: inputs unchanged, $build_dir/patch.tcl kept"
      return
    }
  }
  file delete $build_dir/patch.tcl $build_dir/patch.digest
  exec python3 flow/common/eco_patch.py --top $level --old $::env(ECO_OLD_NETLIST) --new $::env(ECO_NEW_NETLIST) \
    --layout $build_dir/start.v --liberty {*}$libraries --out $build_dir/patch.tcl \
    --report $build_dir/reports/eco.patch.txt --work $build_dir/patch_work --ignore-outputs scan_out \
    >@ stdout 2>@ stderr
  set handle [open $build_dir/patch.digest w]
  puts $handle $digest
  close $handle
}

# The route keeps its congestion markers in the database and writes its report only where it has
# some, so an earlier route's markers are dropped before, and the report is read only if the
# route left markers of its own.
proc drop_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}

proc route_overflow {report} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
    return [congestion_report_overflow $report]
  }
  return [dict create overflow 0 edges 0]
}

proc worst_slack {delay corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Further incremental passes while the route ends over the reserve; returns the last overflow.
proc reroute_overflow {report passes} {
  set overflow [route_overflow $report]
  for {set pass 1} {$pass <= $passes && [dict get $overflow overflow] > 0} {incr pass} {
    drop_route_markers
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $report
    set overflow [route_overflow $report]
    puts "reroute pass $pass: [dict get $overflow overflow] tracks over the reserve on [dict get $overflow edges] edges"
  }
  return $overflow
}

# Extraction drops the router's patches, so every round ends with a detailed route, and a second
# round only follows a round that had to repair.
proc repair_on_extraction {setup_margin hold_options rounds reports_dir} {
  global platform_dir hold_cells
  set log {}
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set setup [worst_slack max ss]
    set hold [expr {min([worst_slack min ss], [worst_slack min ff])}]
    set missed [expr {$setup < 0 || $hold < 0}]
    set before [layout_snapshot]
    global_route -start_incremental
    if {$missed} {
      repair_design_with_scan_enable
      repair_timing -setup -setup_margin $setup_margin
      unset_dont_use $hold_cells
      repair_timing -hold {*}$hold_options
      set_dont_use $hold_cells
      legalize_changed $before
    }
    lassign [clear_changed_wires $before] changed cleared
    drop_route_markers
    global_route -end_incremental -congestion_report_file $reports_dir/global_route.congestion.rpt
    set overflow [reroute_overflow $reports_dir/global_route.congestion.rpt 5]
    if {[dict get $overflow overflow] > 0} {
      set ::route_overflow $overflow
    }
    detailed_route -output_drc $reports_dir/eco.round$round.drc.rpt -verbose 1
    puts [format "eco round %d: setup %.1f ps, hold %.1f ps before; %d cells changed, %d nets routed again" \
      $round $setup $hold $changed $cleared]
    lappend log [list $round $setup $hold $changed $cleared]
    if {!$missed} {
      break
    }
  }
  return $log
}

# what the patch and the repairs changed against the start, fill aside
proc report_functional_patch {file patch before rounds violations started} {
  lassign $before instances
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set now [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    dict set now $name 1
    if {![dict exists $instances $name]} {
      incr added
      continue
    }
    lassign [dict get $instances $name] old_master location orient
    if {$old_master ne $master} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  set removed 0
  dict for {name entry} $instances {
    if {![string match FILLER* [lindex $entry 0]] && ![dict exists $now $name]} {
      incr removed
    }
  }
  set out [open $file w]
  puts $out "patch_cells_added [llength [dict get $patch added]]"
  puts $out "patch_cells_swept [llength [dict get $patch swept]]"
  puts $out "patch_cells_reused [llength [dict get $patch reused]]"
  puts $out "cells_added $added"
  puts $out "cells_removed $removed"
  puts $out "cells_resized $resized"
  puts $out "cells_moved $moved"
  puts $out "chain_lengths_before [join [dict get $patch lengths_before] ,]"
  puts $out "chain_lengths_after [join [dict get $patch lengths_after] ,]"
  puts $out "chain_end_cells_swapped [llength [dict get $patch balanced]]"
  puts $out "clock_nets_joined [join [dict get $patch clock_nets] ,]"
  foreach round $rounds {
    lassign $round index setup hold changed cleared
    puts $out [format "round_%d setup_ps %.1f hold_ps %.1f cells_changed %d nets_routed %d" $index $setup $hold $changed $cleared]
  }
  puts $out "route_violations $violations"
  puts $out "runtime_s [expr {[clock seconds] - $started}]"
  puts $out ""
  puts $out "added [join [dict get $patch added] { }]"
  puts $out "swept [join [lmap entry [dict get $patch swept] {lindex $entry 0}] { }]"
  puts $out "reused [join [lmap entry [dict get $patch reused] {join $entry :}] { }]"
  close $out
}

# every placed cell that the release database held, locked; returns them
proc lock_release_cells {before} {
  lassign $before instances
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
