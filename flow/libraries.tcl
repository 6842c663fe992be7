# Timing views at the slow and fast corners, and the physical libraries

# The SRAMs have one typical view, which both corners read. The SDC derates
# it on both sides.
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour $tag]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x256.lib
}

proc read_physical_libraries {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_64x256.lef
}
