# Power grid: M1/M2 rails, M8/M9 straps, via stacks to rails and macros

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count
read_db $::env(FLOW_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
#
# The M9 straps are the block's supply pins and reach the rails through
# stacks held to two cut columns, because a full-width stack under a 1.6 um
# strap would take every vertical track beneath it on M3 and M5. Every cut
# of a stack keeps a 0.114 um pitch, since pdngen's default V6 arrays stand
# closer than the 45 nm that the sign-off deck asks for.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer_top
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer_top -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_layer_top] -max_columns $stack_max_columns -cut_pitch $stack_cut_pitch

# M8 mesh
#
# The M8 straps sit in a grid of their own, because in the rail grid pdngen
# takes M8 as the first strap layer above the rails and fails to repair the
# channels between the banks (PDN-0179). Each strap lies in the middle of a
# row, between a rail of its own net and one of the other. There its single
# row of M8-M9 cuts stays clear of the cuts that the rail stacks put on
# both rails, and its edges keep 43 nm to their M8 landing pads. A strap
# centred on a rail would put a second via array on the rail stack's own
# via, 17 nm from its cuts. Rails of odd rows from the core's bottom edge
# are VDD, so VDD straps run through the middle of row 9 and VSS straps lie
# 19 rows above them.
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set mesh_offset_rows 9.5
set mesh_spacing_rows 19

# Where the weight macro stands under a bank with no rows between them, the
# mesh would stop at both, and the east bank column would reach the rest of
# the grid only through the macros' own M4 bars. The settings then ask for
# a VDD and a VSS strap mesh_gap_rows apart through the middle of that gap,
# at the strap pitch, and the macro grids keep no halo on the edges that
# face it, so that those straps run on over the whole core.
set gap_halo {}
if {$mesh_gap_rows ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set weights [$inst getBBox]
    }
  }
  set gap_top ""
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box xMin] < [$weights xMax] && [$box xMax] > [$weights xMin] && [$box yMin] >= [$weights yMax]} {
      if {$gap_top eq "" || [$box yMin] < $gap_top} {
        set gap_top [$box yMin]
      }
    }
  }
  if {$gap_top eq ""} {
    fail "no bank stands over the weight macro"
  }
  set core_bottom [[$block getCoreArea] yMin]
  set middle [expr {(([$weights yMax] + $gap_top) / 2.0 - $core_bottom) / $dbu / $row_height}]
  set first_row [expr {round($middle - $mesh_gap_rows / 2.0 - 0.5)}]
  set pitch_rows [expr {round($strap_pitch / $row_height)}]
  set mesh_offset_rows [expr {fmod($first_row, $pitch_rows) + 0.5}]
  set mesh_spacing_rows $mesh_gap_rows
  set gap_halo [list [expr {([$weights yMax] - $core_bottom) / double($dbu)}] \
    [expr {($gap_top - $core_bottom) / double($dbu)}]]
  puts [format "Mesh pair through the gap of %.3f to %.3f um above the core's bottom: rows %d and %d" \
    {*}$gap_halo $first_row [expr {$first_row + $mesh_gap_rows}]]
}
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer $supply_layer_bottom -width $mesh_width -pitch $strap_pitch \
  -offset [expr {$mesh_offset_rows * $row_height}] -spacing [expr {$mesh_spacing_rows * $row_height - $mesh_width}] \
  -starts_with POWER
add_pdn_connect -grid mesh -layers [list $supply_layer_bottom $supply_layer_top] -cut_pitch $stack_cut_pitch

# Macro grids
#
# The macros' supply pins are horizontal M4 bars, so they join the M9 straps
# that cross them through a stack of their own.
foreach master {fakeram_256x128 fakeram7_64x256} gap_edge {1 3} {
  set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  if {[llength $gap_halo]} {
    lset halo $gap_edge 0
  }
  define_pdn_grid -macro -cells $master -name $master -voltage_domains CORE -halo $halo
  add_pdn_connect -grid $master -layers [list M4 $supply_layer_top] -max_columns $stack_max_columns -cut_pitch $stack_cut_pitch
}

pdngen
check_supplies
save_stage 2_power_grid
