# Worst setup and hold paths into the SRAM macros' inputs at one corner,
# on the routed layout with the function-mode constraints.
#
# Environment: VIEW_CORNER (slow or fast), VIEWS_DIR (netlist and SPEF of
# the routed layout), VIEW_SDC (the mode SDC) and SRAM_REPORT.

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $flavour $tag]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_verilog $views/hornbill_occ.v
link_design hornbill_occ
read_spef $views/hornbill_occ.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
}
if {![llength $pins]} {
  puts "Error: no SRAM input pin"
  exit 1
}
set report $::env(SRAM_REPORT)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach way {max min} {
  set paths [find_timing_paths -to $pins -path_delay $way -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "Error: no $way path into the SRAM inputs"
    exit 1
  }
  puts [format "SRAM inputs, %s, %s: worst slack %.2f ps at %s" $corner $way \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 > $report
report_checks -to $pins -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
