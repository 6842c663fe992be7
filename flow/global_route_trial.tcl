# Trial global route: the route stage's global route and repair, saved before detailed routing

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

save_stage 6_2_global_route
