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

source $::env(FLOW_ROOT)/flow/global_route.tcl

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
