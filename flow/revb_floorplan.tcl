# Revision B floorplan: revision A's routed database cut to the southern rows, with taps

source flow/settings_revb.tcl
source flow/libraries.tcl
read_db $::env(REVISION_A_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set margin [expr {round($core_margin * $dbu)}]

# Revision B's outline
# The core keeps the south edge, the width and the margins, and takes the
# whole rows below the given share of revision A's height.
set share_top [expr {[$die yMin] + round($revision_b_height_share * [$die dy])}]
set rows [expr {($share_top - $margin - [$core yMin]) / $row_height}]
set core_top [expr {[$core yMin] + $rows * $row_height}]
set die_top [expr {$core_top + $margin}]
set revision_a_top [$die yMax]
set shift [expr {$revision_a_top - $die_top}]
puts [format "revb_floorplan: die %.3f x %.3f um, core %.3f to %.3f um in y, %d rows, %.3f um ceded" \
  [expr {double([$die dx]) / $dbu}] [expr {double($die_top - [$die yMin]) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double($core_top) / $dbu}] $rows [expr {double($shift) / $dbu}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] + round($macro_halo * $dbu) > $core_top} {
    error "revb_floorplan.tcl: [$inst getName] reaches into the ceded rows"
  }
}

# Centre column
# Revision A's banks and output buffer end level with the lane columns, so
# the cut leaves only a narrow band above them for the packer's logic and the
# north bus. They move down together by whole macro rows, and their channel
# mouths with them. Cells under their new places are left unplaced.
set drop [expr {round($revision_b_centre_drop * $dbu)}]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $centre_masters} {
    lappend column $inst
  }
}
if {[llength $column] != 3} {
  error "revb_floorplan.tcl: expected two edge banks and the output buffer in the centre column"
}
set column_lx [[[lindex $column 0] getBBox] xMin]
set column_ux [[[lindex $column 0] getBBox] xMax]
set halo [expr {round($macro_halo * $dbu)}]
set footprints {}
foreach inst $column {
  set box [$inst getBBox]
  set column_lx [expr {min($column_lx, [$box xMin])}]
  set column_ux [expr {max($column_ux, [$box xMax])}]
  lassign [$inst getLocation] x y
  if {[$box yMin] - $drop - $halo < [$core yMin]} {
    error "revb_floorplan.tcl: [$inst getName] would leave the core"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $drop}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend footprints [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  puts [format "revb_floorplan: %s moved down to y = %.3f um" [$inst getName] [expr {double($y - $drop) / $dbu}]]
}

# Inner lane columns
# A lane column with another lane's column beyond it, on the same side of the
# centre column, stands between that lane's logic and the centre. The outer
# lane's drain, which reads its own stores and feeds the packer and the edge
# staging, then sits on both sides of the inner column's north store, and its
# wires cross the store on M6. Revision A routes them through the band above
# the column, which the cut narrows from 22.6 um to 6.1 um, so the inner
# column moves down to widen that band again.
set lane_columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lane_columns $lane $inst
  }
}
proc column_span {members} {
  list [::tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]] \
    [::tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
}
set lane_drop [expr {round($revision_b_inner_lane_drop * $dbu)}]
set inner_lanes {}
dict for {lane members} $lane_columns {
  lassign [column_span $members] lx ux
  set east [expr {$lx >= $column_ux}]
  foreach {other other_members} $lane_columns {
    lassign [column_span $other_members] other_lx other_ux
    if {$other != $lane && (($east && $other_lx >= $ux) || (!$east && $other_ux <= $lx))} {
      lappend inner_lanes $lane
      break
    }
  }
}
foreach lane $inner_lanes {
  foreach inst [dict get $lane_columns $lane] {
    set box [$inst getBBox]
    if {[$box yMin] - $lane_drop - $halo < [$core yMin]} {
      error "revb_floorplan.tcl: [$inst getName] would leave the core"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $lane_drop}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend footprints [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    puts [format "revb_floorplan: %s moved down to y = %.3f um" [$inst getName] [expr {double($y - $lane_drop) / $dbu}]]
  }
}
if {![llength $inner_lanes]} {
  error "revb_floorplan.tcl: no inner lane column found"
}

set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach footprint $footprints {
    lassign $footprint lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      $inst setPlacementStatus UNPLACED
      incr covered
      break
    }
  }
}
puts "revb_floorplan: $covered cells under the moved macros' new places unplaced"

# Fill, signal wires and the supply grid
remove_fillers
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
  $net clearGuides
}
puts "revb_floorplan: signal wires of $stripped nets removed"

# Taps, and the cells in the ceded rows
# Taps are inserted again on the new rows. Cells above the new core top are
# left unplaced, so that placement puts them among their neighbours.
set taps 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr taps
  } elseif {![$master isBlock] && [[$inst getBBox] yMax] > $core_top} {
    $inst setPlacementStatus UNPLACED
    incr unplaced
  }
}
puts "revb_floorplan: $taps taps removed, $unplaced cells in the ceded rows unplaced"

# Blockages
# The floorplan command would cut the rows under the channel mouths' soft
# blockages, which revision A's rows run through. They are taken off here and
# put back, clipped to the new core, once the rows stand. Those of the centre
# column move down with it.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set offset [expr {[$box xMin] >= $column_lx && [$box xMax] <= $column_ux ? $drop : 0}]
  lappend blockages [list [$box xMin] [expr {[$box yMin] - $offset}] [$box xMax] \
    [expr {min([$box yMax] - $offset, $core_top)}] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}

# Outline, rows and tracks
set micron [expr {1.0 / $dbu}]
initialize_floorplan -site [$site getName] \
  -die_area [list [expr {[$die xMin] * $micron}] [expr {[$die yMin] * $micron}] \
                  [expr {[$die xMax] * $micron}] [expr {$die_top * $micron}]] \
  -core_area [list [expr {[$core xMin] * $micron}] [expr {[$core yMin] * $micron}] \
                   [expr {[$core xMax] * $micron}] [expr {$core_top * $micron}]]
foreach entry $blockages {
  lassign $entry lx ly ux uy soft
  if {$uy <= $ly} continue
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  if {$soft} {
    $blockage setSoft
  }
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# North pins
# Each pin on revision A's north edge moves down with the edge and keeps its
# x, layer and shape, so the order and spacing stay as they were.
set moved 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] != $revision_a_top} continue
    set shape [lindex [$pin getBoxes] 0]
    place_pin -pin_name [$term getName] -layer [[$shape getTechLayer] getName] \
      -location [list [expr {0.5 * ([$box xMin] + [$box xMax]) * $micron}] [expr {(0.5 * ([$box yMin] + [$box yMax]) - $shift) * $micron}]] \
      -pin_size [list [expr {[$box dx] * $micron}] [expr {[$box dy] * $micron}]]
    incr moved
  }
}
puts "revb_floorplan: $moved north pins moved down by [expr {$shift * $micron}] um"

# Taps on the new rows, cut around the macros as in revision A
# A row that holds a FIRM cell is not cut (ODB-0386), and its rails then run
# through the macro. The clock port buffer in lane 0's channel stands in a
# row that crosses the edge banks' new places, so FIRM cells in rows beside
# a macro are PLACED while the rows are cut, and FIRM again after.
set macros {}
set firm {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    lappend firm $inst
  }
}
set firm [lmap inst $firm {
  set box [$inst getBBox]
  set beside 0
  foreach macro $macros {
    if {[$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
      set beside 1
    }
  }
  if {!$beside} continue
  $inst setPlacementStatus PLACED
  set inst
}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
puts "revb_floorplan: [llength $firm] FIRM cells beside macros kept PLACED while the rows were cut"

write_db $::env(STAGE_DIR)/taps.odb
write_def $::env(STAGE_DIR)/taps.def
