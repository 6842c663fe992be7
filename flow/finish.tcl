# Finish: fillers, final checks, final database, DEF, netlist and timing

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

source $::env(FLOW_ROOT)/flow/libraries.tcl
set directory $::env(FLOW_DIR)
read_db $directory/6_3_eco.odb
source $platform_dir/setRC.tcl

set reports $directory/reports
file mkdir $reports

# Fillers
#
# Only the plain fillers go in after routing, because the decap cells carry
# M1 shapes inside that the routed wires may pass over. Each threshold
# flavour has its own, so the implant layers stay whole along a row.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Checks
check_placement -verbose
check_supplies

set antenna_count [check_antennas -report_file $reports/6_final_antenna.rpt]
if {$antenna_count > 0} {
  fail "$antenna_count nets break the antenna rules"
}

drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_report [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "Router check: $violations violations"
if {$violations > 0} {
  fail "the final layout breaks $violations design rules"
}

# Final database
#
# The database and DEF are written before extraction, which drops the
# router's patches from the session.
save_stage 6_final
write_verilog -remove_cells [concat $fillers $tap_cell] $directory/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $directory/6_final.spef
read_spef $directory/6_final.spef
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
foreach scene {slow fast} {
  puts [format "Final, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/6_final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 >> $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_design_area
