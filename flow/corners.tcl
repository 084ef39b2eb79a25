# Technology, cells and macros at the slow and fast corners
# The SRAMs have typical views alone, which serve both corners under the
# constraints' extra derate.

define_corners slow fast

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

foreach {corner tag} {slow SS fast FF} {
  foreach kind [list AO_LVT_${tag}_nldm_211120.lib.gz INVBUF_LVT_${tag}_nldm_220122.lib.gz OA_LVT_${tag}_nldm_211120.lib.gz \
                     SIMPLE_LVT_${tag}_nldm_211120.lib.gz SEQ_LVT_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$kind
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
