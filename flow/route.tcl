# Routing: global route, repair on global routes, detailed route

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/6_1_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_wire_rc -clock -layer M5

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Global route
#
# Signals stay on M2 to M7, and clock trunks start at M4. M8 and M9 carry
# only the supply straps. The rail stacks under every M9 strap already take
# their tracks out of the capacity, so a 0.25 reserve on top of them showed
# a dozen edges one track over along the straps while the detailed router
# found room everywhere. We keep 0.20 in reserve (route_layer_adjustment).
set_routing_layers -signal M2-$signal_layer_top -clock M4-$signal_layer_top
set_global_routing_layer_adjustment M2-$signal_layer_top $route_layer_adjustment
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

# Detailed route
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $signal_layer_top \
  -droute_end_iter 64 -verbose 1

set drc_report [open $reports/6_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "Router violations: $violations"

set antenna_count [check_antennas -report_file $reports/6_2_route_antenna.rpt]
puts "Antenna violations: $antenna_count"

if {$violations > 0 || $antenna_count > 0} {
  set directory $::env(FLOW_DIR)
  write_db $directory/6_2_route_failed.odb
  write_def $directory/6_2_route_failed.def
  fail "detailed route left $violations violations and $antenna_count antenna faults"
}

save_stage 6_2_route
