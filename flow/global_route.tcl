# Global route and the repair on global routes, for the route stage and its trial

# Global route
#
# Signals stay on M2 to M7, and clock trunks start at M4. M8 and M9 carry
# only the supply straps. The rail stacks under every M9 strap already take
# their tracks out of the capacity, so a 0.25 reserve on top of them showed
# a dozen edges one track over along the straps while the detailed router
# found room everywhere. We keep 0.20 in reserve (route_layer_adjustment).
set_routing_layers -signal M2-$signal_layer_top -clock M4-$signal_layer_top
set_global_routing_layer_adjustment M2-$signal_layer_top $route_layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/6_2_route_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
set hold_margin $route_hold_margin
repair_options
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_2_route_congestion.rpt
estimate_parasitics -global_routing

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/6_2_route_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/6_2_route_grt_hold.rpt
foreach scene {slow fast} {
  puts [format "On global routes, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Antennas
#
# The kit states no antenna rules, so the check should find nothing. It runs
# all the same, to catch a technology LEF that gains them.
set antenna_count [check_antennas -report_file $reports/6_2_route_antenna.rpt]
if {$antenna_count > 0} {
  fail "$antenna_count nets break the antenna rules on global routes"
}
