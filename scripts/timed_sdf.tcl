# Cell and wire delays of the routed layout at TT, for the timed simulation.
# Run with OpenSTA: TIMED_DIR=... sta -no_splash -exit scripts/timed_sdf.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$root/build/flow"}]
set timed_dir $::env(TIMED_DIR)
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# typical libraries
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                  INVBUF_%s_TT_nldm_220122.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $flavour]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# routed netlist and parasitics
read_verilog $flow_dir/6_final.v
link_design hornbill_occ
read_spef $flow_dir/6_final.spef

# Only the clock, the ports' drivers and loads and the scan enable matter
# to the delays, so the stream budgets are left out.
create_clock -name core_clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

report_checks -path_delay max -digits 1
write_sdf -divider . -digits 1 $timed_dir/hornbill_occ_tt.sdf
puts "SDF written to $timed_dir/hornbill_occ_tt.sdf"
