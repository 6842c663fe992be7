# Electrical repair, detailed placement and slow-corner timing

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/4_global_place.odb
read_sdc_strict $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal ${route_layer_bottom}-$signal_layer_top
check_constraints

# Every port that switches gets a buffer of its own, so that its load and
# drive are one cell whatever the placer put behind it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_options
repair_design
puts "Before setup repair"
report_worst_slack -max
report_tns
if {$placement_setup_repair} {
  repair_timing -setup
}

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
global_connect
check_supplies
check_macros
save_stage 5_detail_place
write_verilog $::env(FLOW_DIR)/5_detail_place.v

# Timing at the slow corner
#
# Reporting groups only; they change no constraint. Paths into and out of
# the macros stay in the clock's own group, because the macros' Liberty has
# no register in it.
estimate_parasitics -placement
set registers [all_registers]
group_path -name reg2reg -from $registers -to $registers
group_path -name in2reg -from [all_inputs] -to $registers
group_path -name reg2out -from $registers -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
report_design_area
report_worst_slack -max
report_tns
foreach group {reg2reg in2reg reg2out in2out core_clk} {
  puts "Group $group"
  report_checks -path_delay max -group_path_count 1 -format end -path_group $group
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion estimate from a trial global route
global_route -allow_congestion -verbose
