# Settle time of scan_en at its SE loads at one corner, from the views and a
# shift-mode SDC that leaves scan_en free.
#
# Environment: VIEW_CORNER (slow or fast), VIEWS_DIR, VIEW_SDC, SETTLE_REPORT.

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
puts "SDC $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)

if {[sta::pin_sim_logic_value [sta::find_pin scan_en]] ne "X"} {
  error "scan_en is held by case analysis in $::env(VIEW_SDC), so its paths are not timed"
}
set period [get_property [get_clocks core_clk] period]

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Load kinds: scan flop SE and clock gate SE
proc load_kind {pin} {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
    return gate
  }
  return flop
}

# One path per endpoint and scan_en edge. The delay counts from the input
# delay at the pin, so it holds the SDC's driving cell.
proc scan_en_ends {delay} {
  set found {}
  foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 2] {
    if {[$end is_unconstrained]} continue
    set start [get_property [lindex [get_property $end points] 0] arrival]
    lappend found [list [$end pin] [expr {[ps [$end data_arrival_time]] - $start}] \
                     [ps [$end margin]] [ps [$end target_clk_delay]]]
  }
  return $found
}

set late [scan_en_ends max]
set early [scan_en_ends min]
if {![llength $late] || ![llength $early]} {
  error "no timed path from scan_en"
}

# Latest and earliest delay to each kind of load; the tester's settle time
# before a clock edge (delay, setup, less the early clock at that register)
# and its hold time after one (late clock and hold, less the delay).
set loads {}
foreach item $late {
  lassign $item pin delay setup clock
  set kind [load_kind $pin]
  dict set loads [get_full_name $pin] $kind
  if {![info exists latest($kind)] || $delay > [lindex $latest($kind) 1]} {
    set latest($kind) $item
  }
  set settle [expr {$delay + $setup - $clock}]
  if {![info exists worst_settle] || $settle > [lindex $worst_settle 0]} {
    set worst_settle [list $settle {*}$item]
  }
}
foreach item $early {
  lassign $item pin delay hold clock
  set kind [load_kind $pin]
  if {![info exists earliest($kind)] || $delay < [lindex $earliest($kind) 1]} {
    set earliest($kind) $item
  }
  set after [expr {$clock + $hold - $delay}]
  if {![info exists worst_hold] || $after > [lindex $worst_hold 0]} {
    set worst_hold [list $after {*}$item]
  }
}
set counts [dict create flop 0 gate 0]
dict for {pin kind} $loads {
  dict incr counts $kind
}
foreach kind {flop gate} {
  if {![info exists latest($kind)] || ![info exists earliest($kind)]} {
    error "no timed path from scan_en to a $kind SE pin"
  }
}

# report
set report [open $::env(SETTLE_REPORT) w]
puts $report "corner $corner"
puts $report "sdc $::env(VIEW_SDC)"
puts $report [format "period %.0f" $period]
puts $report "loads [dict size $loads] flop_se [dict get $counts flop] gate_se [dict get $counts gate]"
foreach kind {flop gate} {
  lassign $latest($kind) pin delay setup clock
  puts $report [format "latest %s %.1f at %s setup %.1f clock %.1f" $kind $delay [get_full_name $pin] $setup $clock]
  lassign $earliest($kind) pin delay hold clock
  puts $report [format "earliest %s %.1f at %s hold %.1f clock %.1f" $kind $delay [get_full_name $pin] $hold $clock]
}
lassign $worst_settle settle pin delay setup clock
puts $report [format "settle %.1f at %s delay %.1f setup %.1f clock %.1f" $settle [get_full_name $pin] $delay $setup $clock]
lassign $worst_hold after pin delay hold clock
puts $report [format "hold %.1f at %s delay %.1f hold %.1f clock %.1f" $after [get_full_name $pin] $delay $hold $clock]
set summary [format "scan_en at %s: latest %.1f ps, earliest %.1f ps, settle %.1f ps before a clock edge, hold %.1f ps after one" \
  $tag [tcl::mathfunc::max [lindex $latest(flop) 1] [lindex $latest(gate) 1]] \
  [tcl::mathfunc::min [lindex $earliest(flop) 1] [lindex $earliest(gate) 1]] $settle $after]
puts $report $summary
close $report
puts $summary
