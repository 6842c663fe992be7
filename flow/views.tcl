# Hand-off views of the routed block at one corner

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)
file mkdir $views

# One corner only
#
# With both corners loaded the fast view can take the slow clock-to-output,
# so each corner is written in a session of its own.
define_corners $corner
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour $tag]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

# Routed design
read_db $::env(FLOW_DIR)/6_final.odb
read_spef $::env(FLOW_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_ROOT)/flow/views_sdc.tcl
puts [format "Views, %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Timing model
write_timing_model -corner $corner -library_name hornbill_occ_[string tolower $tag] \
  $views/hornbill_occ_[string tolower $tag].lib

# Abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hornbill_occ.lef
}
