source flow/common/load.tcl
source flow/common/macros.tcl
source flow/common/clocks.tcl
source flow/tqe_top/settings.tcl

# one corner a session: setup is read at ss and hold at ff, each against that corner's arrivals
set corner $::env(REPORT_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
load_stage finish
read_spef $build_dir/final.spef
set delay [expr {$corner eq "ss" ? "max" : "min"}]

proc worst_path {delay corner args} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$args] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
}

set early_arrivals {}
set late_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend early_arrivals [get_property $pin arrival_min_rise]
  lappend late_arrivals [get_property $pin arrival_max_rise]
}
set mean_early [mean $early_arrivals]
set mean_late [mean $late_arrivals]

# each early macro with its offset, then the worst path out of it and into it, with the offset
# and with its clock pins set to the registers' mean arrival
set out [open $reports_dir/offsets_$corner.txt w]
puts $out [format "corner %s, %s, registers' mean arrival %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
  [expr {$delay eq "max" ? $mean_late : $mean_early}]]
foreach entry $early_macros {
  set inst [find_macro {*}$entry]
  set name [$inst getName]
  set clock_pins {}
  foreach pin_name $macro_clock_pins {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin ne ""} {
      lappend clock_pins $pin
    }
  }
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set data_inputs {}
  foreach pin $inputs {
    if {[lsearch -exact $macro_clock_pins [get_property $pin name]] < 0} {
      lappend data_inputs $pin
    }
  }
  set arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
  puts $out ""
  puts $out [format "%s  offset %.1f ps" [string map {\\ ""} $name] [expr {$mean_late - $arrival}]]
  foreach {direction selector} [list out [list -from $clock_pins] in [list -to $data_inputs]] {
    lassign [worst_path $delay $corner {*}$selector] start end with
    set_clock_latency -max $mean_late $clock_pins
    set_clock_latency -min $mean_early $clock_pins
    lassign [worst_path $delay $corner {*}$selector] start_without end_without without
    unset_clock_latency $clock_pins
    puts $out [format "  %-3s with %8.1f ps  %s -> %s" $direction $with $start $end]
    puts $out [format "  %-3s without %5.1f ps  %s -> %s" $direction $without $start_without $end_without]
  }
}
close $out
