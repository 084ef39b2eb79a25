# Shared steps of the hand-off views

source flow/cells.tcl

# Liberty of the cells at one corner (SS, TT or FF), then the SRAMs, whose
# typical views serve every corner; with a name, into that corner of a
# session that defines several
proc read_corner_liberty {tag {corner ""}} {
  set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach file [cell_liberty_files $tag] {
    read_liberty {*}$into $file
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
