source flow/common/load.tcl
source flow/common/clock_rule.tcl
source flow/tqe_top/settings.tcl

# The finished top's clock net whose rule the clock-rule stage put back: its rule, and its least gap
# to other metal on each layer against the rule's spacing, after every later stage.
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set net [$block findNet clknet_0__19920_]
if {$net eq "NULL"} {
  error "the database has no net clknet_0__19920_"
}
set rule [$net getNonDefaultRule]
if {$rule eq "NULL" || [$rule getName] ne "CTS_NDR_0"} {
  error "clknet_0__19920_ does not carry CTS_NDR_0"
}
set report $reports_dir/final.clock_rule.spacing.txt
set short [report_net_rule $report $net]
puts [read [open $report]]
if {$short > 0} {
  error "clknet_0__19920_ is nearer its neighbours than the rule's spacing on $short layers"
}
puts "clock rule: clknet_0__19920_ keeps CTS_NDR_0 and its spacing on every layer"
