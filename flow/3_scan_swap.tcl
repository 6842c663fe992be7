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

# Launch flops of the SRAM inputs
#
# An SLVT flop launches early and needs more hold time, while the SRAM
# inputs ask about 50 ps of hold with little setup to spare. Where the
# settings name a flavour, each SLVT flop in the fan-in of an SRAM input,
# through logic alone, takes that flavour.
proc sram_launch_flops {block} {
  set flops {}
  set seen {}
  set pending {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match DFFHQN* $master]} {
        dict set flops [$driver getName] $driver
      } elseif {![[$driver getMaster] isBlock] && ![string match ICG* $master]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $flops
}

if {$sram_launch_flavour ne ""} {
  set launch_flops [sram_launch_flops $block]
  set changed 0
  dict for {name inst} $launch_flops {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_SL$} $master_name -> base]} {
      set master [$db findMaster ${base}_ASAP7_75t_$sram_launch_flavour]
      if {$master eq "NULL"} {
        fail "no ${base} in flavour $sram_launch_flavour for $name"
      }
      $inst swapMaster $master
      incr changed
    }
  }
  puts "SRAM launch flops: [dict size $launch_flops], $changed of them from SLVT to $sram_launch_flavour"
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
