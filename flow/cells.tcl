# Cell views of the flavours in use (cell_flavours in the settings)

proc cell_lef_files {} {
  global platform_dir cell_flavours
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $cell_flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

# Liberty at one corner (SS, TT or FF), cells of every flavour, then the SRAMs
proc cell_liberty_files {tag} {
  global platform_dir cell_flavours macro_masters
  set files {}
  foreach flavour $cell_flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach kind [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$kind
    }
  }
  foreach macro $macro_masters {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}
