proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR]
file mkdir $out_dir $out_dir/reports

set_thread_count [setting THREADS 8]

# slow corner libraries, RVT first for the units
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    foreach lib [lsort $matches] {
      read_liberty $lib
    }
  }
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting SYNTH_MACRO_LEFS] {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# cells left to layout
# Scan flops come in by the swap after the floorplan, so only plain flops with QN are mapped here.
# DFFHQx4 has no scan twin and the flops with set and clear are never wanted (synchronous resets).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# leakage price steers the SLVT share under its cap
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# registers pair with the RTL by name for the sign-off checks
# A level may let registers that are constant from reset go (keep_constant_registers 0 in its make
# settings), with their names still paired for the others.
set_register_policy keep
if {[setting SYNTH_KEEP_CONSTANT_REGISTERS 1]} {
  set_keep_registers
}
set_design_rules -same_polarity -keep_macros

set sources {}
set list_file [open [setting SYNTH_FILE_LIST] r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file

set rtl_options [list -top $top]
foreach dir [setting SYNTH_INCLUDE_DIRS] {
  lappend rtl_options -include $dir
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] [setting SYNTH_SDC]

# registers that stay whatever their contents, such as output registers of constant bits
foreach pattern [setting SYNTH_KEEP_CELLS] {
  set_dont_touch [get_cells $pattern]
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

report_results > $out_dir/reports/results.txt
report_estimate > $out_dir/reports/estimate.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv
write_netlist $out_dir/netlist.v
