# Registers and scan ports left untimed by one SDC at one corner, in a timer
# session that reads only the views and the kit's libraries.
#
# Environment: VIEW_CORNER (slow or fast), VIEWS_DIR, VIEW_SDC, COVERAGE_REPORT.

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
# The project's own SDC propagates the clock once the tree is built, as the
# sign-off times it; a hand-off file propagates it itself.
set ::clock_tree_built 1
puts "SDC $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)

# Check edges of one cell: {clock pin {edge rise|fall data {pin required}}}.
# A data pin is required unless case analysis disables every check on it.
proc cell_checks {cell} {
  set checks {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "setup"} continue
      dict set checks $pin edge [[lindex [$edge timing_arcs] 0] from_edge_name]
      set data [$edge to_pin]
      set required [expr {![$edge is_disabled_constant]}]
      if {[dict exists $checks $pin data $data]} {
        set required [expr {$required || [dict get $checks $pin data $data]}]
      }
      dict set checks $pin data $data $required
    }
    $edges finish
  }
  return $checks
}

proc clock_arrives {pin edge} {
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  set found [$paths has_next]
  $paths finish
  return $found
}

# The path iterator below reads arrivals that only a full search leaves.
report_worst_slack -max
report_worst_slack -min

# Registers: flops, memories and clock gates
set flops 0
set memories 0
set gates 0
set cells {}
foreach cell [all_registers -cells] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    incr memories
  } else {
    incr flops
  }
  lappend cells $cell
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate"] {
  incr gates
  lappend cells $cell
}
if {$flops == 0} {
  error "no registers in the netlist"
}

set untimed {}
set no_clock 0
set no_path 0
foreach cell $cells {
  set name [get_full_name $cell]
  set checks [cell_checks $cell]
  if {![dict size $checks]} {
    lappend untimed "register $name: no timing check"
    incr no_clock
    continue
  }
  set clocked 1
  dict for {clock check} $checks {
    if {![clock_arrives $clock [dict get $check edge]]} {
      lappend untimed "register $name: no [dict get {rise rising fall falling} [dict get $check edge]] clock edge at [get_name $clock]"
      set clocked 0
    }
  }
  if {!$clocked} {
    incr no_clock
    continue
  }
  set missing {}
  dict for {clock check} $checks {
    dict for {data required} [dict get $check data] {
      if {!$required} continue
      set sides {}
      if {[get_property $data slack_max] eq "INF"} { lappend sides setup }
      if {[get_property $data slack_min] eq "INF"} { lappend sides hold }
      if {[llength $sides]} { lappend missing "[get_name $data] without [join $sides { and }] path" }
    }
  }
  if {[llength $missing]} {
    lappend untimed "register $name: [join $missing {, }]"
    incr no_path
  }
}

# Scan ports: each needs a setup and a hold path.
proc port_timed {port way delay} {
  llength [find_timing_paths -$way $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
}
set ports 0
set untimed_ports 0
foreach {way pattern} {from scan_en from scan_in[*] to scan_out[*]} {
  foreach port [get_ports $pattern] {
    incr ports
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::find_pin $name]]
    if {$value in {0 1}} {
      lappend untimed "port $name: held at $value by case analysis"
      incr untimed_ports
      continue
    }
    set sides {}
    if {![port_timed $port $way max]} { lappend sides setup }
    if {![port_timed $port $way min]} { lappend sides hold }
    if {[llength $sides]} {
      lappend untimed "port $name: no [join $sides { or }] path"
      incr untimed_ports
    }
  }
}

# report
set registers [expr {$flops + $memories + $gates}]
set untimed_registers [expr {$no_clock + $no_path}]
set summary "[file tail $::env(VIEW_SDC)] at $tag: $untimed_registers of $registers registers untimed\
  ($no_clock without a clock, $no_path with a data pin without a path), $untimed_ports of $ports scan ports untimed"
set verdict [expr {$untimed_registers + $untimed_ports ? "FAIL" : "PASS"}]
set report [open $::env(COVERAGE_REPORT) w]
puts $report "corner $corner"
puts $report "sdc $::env(VIEW_SDC)"
puts $report "registers $registers flops $flops memories $memories clock_gates $gates scan_ports $ports"
puts $report "untimed_registers $untimed_registers no_clock $no_clock no_path $no_path untimed_scan_ports $untimed_ports"
foreach line $untimed {
  puts $report "untimed $line"
}
puts $report "SHIFT COVERAGE $verdict $summary"
close $report
puts "SHIFT COVERAGE $verdict $summary"
if {$verdict ne "PASS"} {
  exit 1
}
