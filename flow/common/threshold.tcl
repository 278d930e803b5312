# holds the SLVT share of instances under the cap: the SLVT cells with the most setup slack
# go to their LVT twins, which have the same footprint and pins
proc limit_slvt_share {limit_pct} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set allowed [expr {int(floor($limit_pct / 100.0 * $total))}]
  set excess [expr {[llength $slvt] - $allowed}]
  if {$excess <= 0} {
    return 0
  }
  set ranked {}
  foreach inst $slvt {
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend ranked [list $inst $worst]
  }
  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 0]
    set twin_name [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L}]
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  return $swapped
}
