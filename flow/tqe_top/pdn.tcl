source flow/common/load.tcl
source flow/common/macros.tcl
source flow/tqe_top/settings.tcl

load_stage floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set west_macros [lmap entry $west_column {find_macro {*}$entry}]
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $partition_master && [lsearch -exact $west_macros $inst] < 0} {
    lappend other_macros $inst
  }
}

# The top's own M6 straps stay off the west macro column, so that the partitions' interfaces
# cross it on M6. An obstruction holds them off while the first grid is built.
set m6_hold [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] {*}[bounding_box $west_macros]]

# rails on M1 and M2, straps on M5 and M6 as in the partitions, and a mesh of M7 to M9 over the
# whole die; the M7 straps stand under the M9 straps and reach the partitions' M6 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 16.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 2.0
# M9 at half the pitch of M7 and M8: VSS's northmost bumps stand 42 um below the die's north edge,
# against 17 um for VDD, and at 16.2 um the mended top's north strip dropped VSS by 2.03% at the
# pointer table (S52). The kit bounds an M9 wire to 2 um, so the straps are doubled, not widened:
# the drop read 1.61% on VDD and 1.71% on VSS (S54).
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.1 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# via spacing of the kit's rules on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# macros of the east column and the pointer table: M5 straps over their M4 supply stripes
define_pdn_grid -name macros -macro -instances [instance_patterns $other_macros] -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# west column: its M5 straps go up to M8 through stacked vias, which need the obstruction gone
odb::dbObstruction_destroy $m6_hold
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name west_macros -macro -instances [instance_patterns $west_macros] -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid west_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid west_macros -layers {M4 M5}
# Each stack leaves an M6 pad as tall as the rows of its via arrays, and M6 may be at most
# 0.64 um wide across its direction: six rows at the V6 pitch give a pad of 0.444 um.
add_pdn_connect -grid west_macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
pdngen

check_power_grid -net VDD -error_file $reports_dir/pdn.VDD.txt
check_power_grid -net VSS -error_file $reports_dir/pdn.VSS.txt

save_stage pdn
