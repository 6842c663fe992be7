# Common to every mode, in ps and fF. The mode file sets clock_period and its
# case analysis before it sources this file.

# core clock
create_clock -name core_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical Liberty view, so they carry twice the
# derate of the standard cells to cover the slow and fast corners.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, so they
# hold before and after the clock tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The stream budgets are delays of the logic outside the block, so they
# stay the same at the shift clock.

# texel stream, north edge
set texel_inputs [get_ports {tex_valid tex_data[*] tex_last}]
set_input_delay {*}$outside -max 445 $texel_inputs
set_input_delay {*}$outside -min 0 $texel_inputs
set_output_delay {*}$outside -max 445 [get_ports tex_ready]
set_output_delay {*}$outside -min 0 [get_ports tex_ready]

# query and configuration stream, north edge
set query_inputs [get_ports {qry_valid qry_data[*]}]
set_input_delay {*}$outside -max 355 $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set_output_delay {*}$outside -max 355 [get_ports qry_ready]
set_output_delay {*}$outside -min 0 [get_ports qry_ready]

# result stream, south edge
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Reset and scan ports have no budget from the NPU top. Each gets half the
# period outside, which leaves the other half for the reset pipeline's
# first stage and for the scan enable tree.
set half_period [expr {$clock_period / 2.0}]
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
