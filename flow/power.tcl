# Power grid: M1 and M2 rails, M8 and M9 mesh, stacked vias to the rails and the SRAM pins

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/taps.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M9 straps and the SRAM pins
# Each M9 strap reaches the rails and the SRAMs' M4 pins through via stacks.
# The rail stacks keep two columns of cuts, so that they block few signal
# tracks on M3 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $mesh_cut_pitch -max_columns $rail_via_columns

define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $mesh_cut_pitch -max_columns $macro_via_columns

pdngen

# M8 straps
# pdngen cannot build these, because M8 runs along the rails and its own vias
# to M9 would land on the rail stacks. So each strap is drawn over every third rail of its
# own net, narrow enough to pass between the other net's stacks, and it joins
# M9 at every crossing through the stack of the rail below it. Over the SRAMs
# a strap stops short of each stack that it would not cover whole, of either
# net, so that the SRAMs keep all their stacks.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set step [expr {round($m8_pitch * $dbu)}]
set half [expr {round($m8_width * $dbu / 2)}]
set space [expr {round($m8_space * $dbu)}]
set end_gap [expr {round($m8_end_gap * $dbu)}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# M8 metal of a net other than the straps, by band of one strap pitch
proc m8_shapes {net} {
  global m8 step
  set bands [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $m8} {
            dict lappend bands [expr {($y + [$part yMin]) / $step}] \
              [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8 && [$box getWireShapeType] ne "STRIPE"} {
        dict lappend bands [expr {[$box yMin] / $step}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $bands
}

proc shapes_between {bands low high} {
  global step
  set found {}
  for {set band [expr {$low / $step - 1}]} {$band <= $high / $step + 1} {incr band} {
    if {![dict exists $bands $band]} continue
    foreach shape [dict get $bands $band] {
      if {[lindex $shape 3] > $low && [lindex $shape 1] < $high} {
        lappend found $shape
      }
    }
  }
  return $found
}

proc touches {shapes x0 x1} {
  foreach shape $shapes {
    if {[lindex $shape 2] > $x0 && [lindex $shape 0] < $x1} {
      return 1
    }
  }
  return 0
}

proc rail_centres {net} {
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set metal [dict create VDD [m8_shapes $vdd] VSS [m8_shapes $vss]]
set first_vdd [lindex [rail_centres $vdd] 0]
set straps 0
set pieces 0
foreach {net other start} [list $vdd VSS $first_vdd $vss VDD [expr {$first_vdd + $step / 2}]] {
  set wire [lindex [$net getSWires] 0]
  set rails [rail_centres $net]
  for {set y $start} {$y < [$core yMax]} {incr y $step} {
    if {$y ni $rails} continue
    incr straps
    set low [expr {$y - $half}]
    set high [expr {$y + $half}]
    set blocked {}
    foreach shape [shapes_between [dict get $metal $other] [expr {$low - $space}] [expr {$high + $space}]] {
      lappend blocked [list [expr {[lindex $shape 0] - $end_gap}] [expr {[lindex $shape 2] + $end_gap}]]
    }
    foreach shape [shapes_between [dict get $metal [$net getName]] [expr {$low - $space}] [expr {$high + $space}]] {
      if {[lindex $shape 1] < $low || [lindex $shape 3] > $high} {
        lappend blocked [list [expr {[lindex $shape 0] - $end_gap}] [expr {[lindex $shape 2] + $end_gap}]]
      }
    }
    set x [$core xMin]
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$core xMax] [$core xMax]]]] {
      lassign $span span_low span_high
      if {$span_low > $x} {
        odb::dbSBox_create $wire $m8 $x $low $span_low $high STRIPE
        incr pieces
      }
      set x [expr {max($x, $span_high)}]
    }
  }
}

# M8 to M9 over the SRAMs
# Pieces of M8 between the SRAM stacks meet no rail stack, so they get vias of
# their own where they cross M9.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -existing
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $mesh_cut_pitch
pdngen

# Fewer stacks into the SRAMs
# pdngen drops a stack from every M9 strap onto every M4 supply pin of an
# SRAM, one every 0.768 um of each net. A strap that covers only part of the
# pins at a macro's edge gets a narrow stack, which blocks the way to the
# signal pins at the pin edge and whose M5 fill breaks the deck's M5.W.3 at
# the back edge, so those stacks go. Their M6 pads also close a third of the
# M6 tracks over a macro, and M6 is the only layer on which wires cross it
# east to west. The edge-table banks, the output buffer and the grid buffers
# keep a stack on every third pin of each net. The candidate stores keep
# them all, because they are narrow and then dropped 2.6% at sign-off.
set m4 [[ord::get_db_tech] findLayer M4]
set row_reach [expr {round(0.06 * $dbu)}]
set edge_reach [expr {round(($m9_width / 2 + $macro_pin_inset) * $dbu)}]
set thinned 0
set edge_shapes 0
foreach net [list $vdd $vss] {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set shapes {}
    set stack_rows {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
        } elseif {[$shape getWireShapeType] in {STRIPE FOLLOWPIN}} {
          continue
        } else {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        if {$x < [$box xMin] + $edge_reach || $x > [$box xMax] - $edge_reach} {
          odb::dbSBox_destroy $shape
          incr edge_shapes
          continue
        }
        lappend shapes [list $y $shape]
        if {[$shape isVia]} {
          set master [$shape getBlockVia]
          if {$master eq "NULL"} {
            set master [$shape getTechVia]
          }
          if {[$master getBottomLayer] eq $m4} {
            lappend stack_rows $y
          }
        }
      }
    }
    if {[[$inst getMaster] getName] ni $thinned_macro_masters} continue
    set index 0
    foreach row [lsort -integer -unique $stack_rows] {
      if {$index % $macro_stack_stride != 0} {
        foreach entry $shapes {
          lassign $entry y shape
          if {abs($y - $row) <= $row_reach} {
            odb::dbSBox_destroy $shape
            incr thinned
          }
        }
      }
      incr index
    }
  }
}
puts "power: $edge_shapes shapes of partial SRAM stacks at macro edges removed"
puts "power: $thinned shapes of the SRAM stacks removed, one pin row in $macro_stack_stride kept"

# Unjoined M8
# A piece of M8 that meets no via of its own net, after the pass above and
# the removed stacks, is removed.
set metal [dict create VDD [m8_shapes $vdd] VSS [m8_shapes $vss]]
set removed 0
foreach net [list $vdd $vss] {
  set unjoined {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} continue
      if {![touches [shapes_between [dict get $metal [$net getName]] [$box yMin] [$box yMax]] [$box xMin] [$box xMax]]} {
        lappend unjoined $box
      }
    }
  }
  foreach box $unjoined {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "power: $straps M8 straps in [expr {$pieces - $removed}] pieces, $removed unjoined pieces removed"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_DIR)/power.odb
write_def $::env(STAGE_DIR)/power.def
