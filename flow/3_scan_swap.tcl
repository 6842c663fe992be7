# Scan swap: every DFFHQN flop becomes the SDFH scan flop of the same drive

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count
read_db $::env(FLOW_DIR)/2_power_grid.odb

# The swap is done in the database, because the timer's scan_replace crashes
# on this platform. SDFH has only QN, like DFFHQN, so logic polarity holds.
# SE goes to scan_en now, and SI loops back to the flop's own QN until the
# chains are stitched after global placement, so that it pulls on nothing.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQx} $master_name]} {
    fail "$master_name at [$inst getName] has no scan flop of the same polarity"
  }
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    fail "no SDFH$drive in flavour $flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan flops: $swapped"

global_connect
check_supplies
save_stage 3_scan_swap
