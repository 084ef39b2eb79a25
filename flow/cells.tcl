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

# Setup repair of the paths that still fail, by swaps to the fast flavour
proc repair_with_fast_cells {args} {
  global dont_use_cells fast_cells fast_cells_barred
  if {![llength $fast_cells]} {
    return
  }
  unset_dont_use $fast_cells
  set_dont_use [concat $dont_use_cells $fast_cells_barred]
  repair_timing -setup -sequence vt_swap {*}$args
  set_dont_use $fast_cells
}

# A step with the ports under case analysis free
# The constraints hold scan_en and test_mode constant in each mode, and the
# timer gives a constant net no slew, so repair left the slew of their buffer
# trees unchecked. Sign-off checks slew, capacitance and fanout on those trees
# too, so the case analysis is lifted for the step and set again after it.
proc with_case_ports_free {body} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
      lappend held $port $value
    }
  }
  foreach {port value} $held {
    unset_case_analysis $port
  }
  uplevel 1 $body
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}
