# Shared steps of the hand-off views

# Liberty of the LVT cells at one corner (SS, TT or FF), then the SRAMs,
# whose typical views serve every corner; with a name, into that corner of a
# session that defines several
proc read_corner_liberty {tag {corner ""}} {
  global platform_dir macro_masters
  set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach kind [list AO_LVT_${tag}_nldm_211120.lib.gz INVBUF_LVT_${tag}_nldm_220122.lib.gz \
                     OA_LVT_${tag}_nldm_211120.lib.gz SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
                     SEQ_LVT_${tag}_nldm_220123.lib] {
    read_liberty {*}$into $platform_dir/lib/NLDM/asap7sc7p5t_$kind
  }
  foreach macro $macro_masters {
    read_liberty {*}$into $platform_dir/lib/NLDM/$macro.lib
  }
}

# A written view, copied with the project's header in place of the writer's stamp
proc finish_view {written view header} {
  set input [open $written]
  set text [read $input]
  close $input
  regsub {^(#|/\*) generated-by:[^\n]*\n} $text {} text
  set output [open $view w]
  puts -nonewline $output "$header\n$text"
  close $output
  file delete $written
}
