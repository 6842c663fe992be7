# Port slacks of the hand-off views at one corner, in a timer session that
# reads only the views and the kit's libraries.
#
# Environment: VIEW_CORNER (slow or fast), VIEWS_DIR, VIEW_SDC, PORT_REPORT,
# and TREE_BUILT=1 for the project's own constraints, which read it.

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)

# kit libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $flavour $tag]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# views
read_verilog $views/hornbill_occ.v
link_design hornbill_occ
read_spef $views/hornbill_occ.spef

if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
  set ::clock_tree_built 1
}
puts "SDC $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)

# Worst slack of the paths from or to one port, or "none" where no path is timed.
proc port_slack {port way delay} {
  set ends [find_timing_paths -$way $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

set report [open $::env(PORT_REPORT) w]
puts $report "corner $corner"

# Where the budgets count from the mean clock arrival, the register they
# refer to and its early and late clock arrival.
if {[array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    puts $report "reference [get_full_name $pin] early $early late $late"
  }
}

foreach port [sta::sort_by_full_name [all_inputs]] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  puts $report "input $name max [port_slack $port from max] min [port_slack $port from min]"
}
foreach port [sta::sort_by_full_name [all_outputs]] {
  puts $report "output [get_full_name $port] max [port_slack $port to max] min [port_slack $port to min]"
}
close $report
puts "PORT TIMING DONE"
