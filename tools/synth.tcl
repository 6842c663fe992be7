# Slow-corner synthesis of hornbill_occ: gatesyn tools/synth.tcl OUT_DIR SOURCES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count 4

# The configuration's settings: flow/settings.tcl, which reads a speed
# grade's own file after it. Only synth_margin and synth_leak_price are
# used here.
source $::env(FLOW_ROOT)/flow/settings.tcl

# standard cells of all three thresholds, then the macros
read_liberty {*}$::env(LIB_FILES)

# Flops map only to DFFHQN*, whose scan twins SDFH* the scan swap uses.
# DFFHQx4, the asynchronous-reset flops and the latches have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Leakier twins count as larger (synth_leak_price), which keeps cells off
# SLVT where a path has room.
set_layout_estimate -figures [list leak_price $synth_leak_price]

# Every RTL register keeps its own flop and value, so the netlist can be
# compared register by register and scan covers what the RTL names.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Units stay as modules during synthesis, so every cell carries its unit's
# path in the flat netlist.
set_keep_hierarchy -all -across

read_rtl -top hornbill_occ {*}$sources
link_design hornbill_occ

# instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"]

# The constraints source the port-budget procedures from the sign-off
# installation, which lies outside their own folder.
read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SDC_FILE)

# Synthesis aims synth_margin inside the clock, on top of the 27 ps of
# setup uncertainty.
set_clock_uncertainty -setup [expr {27 + $synth_margin}] [all_clocks]

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/hornbill_occ.v

# reports
file mkdir $out_dir/reports
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record -flat $out_dir/reports/registers.tsv
