source flow/common/settings.tcl

set design_name $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
set sdc_file $::env(SDC_FILE)
file mkdir $reports_dir

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat [cell_libraries $corner] [env_list ADDITIONAL_LIBS_$upper]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [concat [cell_lefs] [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
}

proc read_constraints {} {
  global sdc_file platform_dir dont_use_cells
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  # the platform's clock wire value is twice that of M5, where the trees run
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# the place-and-route tool's own settings, named by the make rules, once the design is loaded
proc apply_session {} {
  if {![info exists ::env(PNR_SESSION)] || $::env(PNR_SESSION) eq ""} {
    error "PNR_SESSION names no file of session settings"
  }
  source $::env(PNR_SESSION)
}

proc load_netlist {netlist} {
  global design_name
  read_physical
  read_libraries
  read_verilog $netlist
  link_design $design_name
  read_constraints
  apply_session
}

proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
  apply_session
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# A DEF placement blockage may be soft or partial, not both, and DEF readers stop on one that is
# both (DEFPARS-6543). Such a blockage only steers the global placement: it is dropped before a
# DEF is written, after the stage's database has been saved with it.
proc drop_soft_partial_blockages {} {
  set dropped 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
      incr dropped
    }
  }
  return $dropped
}

# The functional constraints hold the scan enable at 0, which hides the slews of its buffer tree.
# Electrical repair sees the enable free, as shift drives it, and the constraints are read again.
proc repair_design_with_scan_enable {} {
  global scan_enable_port slvt_cells
  catch {unset_case_analysis [get_ports $scan_enable_port]}
  repair_design -case_ports
  read_constraints
  set_dont_use $slvt_cells
}
