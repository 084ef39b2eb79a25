# Spare cells for metal-only fixes, placed after global placement

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set core [$block getCoreArea]

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "spares.tcl: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "spares.tcl: port $name has no net"
  }
  return $net
}

# Macro keep-outs, with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_macro {x y} {
  upvar #0 macro_boxes macro_boxes
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# Cell density by bin
# The placer's cells are binned once, and a set goes to the emptiest bin
# near its point, so that it takes the least room from the logic around it.
set bin [expr {round($spare_bin * $units)}]
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}

# Congestion keep-outs
# Global routing of earlier layouts overflowed at these points, so no set
# goes within spare_hot_radius of them.
set hot_radius [expr {$spare_hot_radius * $units}]

proc usable {x y} {
  upvar #0 core core hot_radius hot_radius spare_hot_spots hot_spots units units set_width set_width set_height set_height
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $set_width > [$core xMax] || $y + $set_height > [$core yMax]} {
    return 0
  }
  foreach corner [list [list $x $y] [list [expr {$x + $set_width}] $y] [list $x [expr {$y + $set_height}]] \
    [list [expr {$x + $set_width}] [expr {$y + $set_height}]]] {
    if {[in_macro {*}$corner]} {
      return 0
    }
  }
  foreach spot $hot_spots {
    lassign $spot spot_x spot_y
    if {hypot($x - $spot_x * $units, $y - $spot_y * $units) < $hot_radius} {
      return 0
    }
  }
  return 1
}

# A set is two rows of cells
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set rows_of_set {{tielo nand2 nor2 inv buf aoi21} {tiehi oai21 xor2 flop}}
set masters [dict merge $spare_kinds $spare_ties]
set set_width 0
foreach row $rows_of_set {
  set width 0
  foreach kind $row {
    incr width [[$db findMaster [dict get $masters $kind]] getWidth]
  }
  set set_width [expr {max($set_width, $width)}]
}
set set_height [expr {2 * $row_height}]

# Legal places
# Each set goes on two whole rows at a site, clear of the tap cells, and is
# fixed there, so that legalization moves the logic around it and not the
# set. Places are made legal before coverage is counted, so the reach needs
# to leave room only for the set's own half width.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set fixed_by_y [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict lappend fixed_by_y [[$inst getBBox] yMin] [$inst getBBox]
  }
}
proc row_at {x y width} {
  upvar #0 rows_by_y rows_by_y
  if {[dict exists $rows_by_y $y]} {
    foreach row [dict get $rows_by_y $y] {
      set box [$row getBBox]
      if {[$box xMin] <= $x && [$box xMax] >= $x + $width} {
        return $row
      }
    }
  }
  return NULL
}
proc legal_place {x y} {
  upvar #0 core core row_height row_height site_width site_width set_width set_width fixed_by_y fixed_by_y
  set base_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15} {
    foreach row_step {0 1 -1} {
      set row_y [expr {$base_y + $row_step * $row_height}]
      set lower [row_at [expr {$x + $step * $site_width}] $row_y $set_width]
      if {$lower eq "NULL"} {
        continue
      }
      set origin [[$lower getBBox] xMin]
      set place_x [expr {$origin + round(double($x + $step * $site_width - $origin) / $site_width) * $site_width}]
      set lower [row_at $place_x $row_y $set_width]
      set upper [row_at $place_x [expr {$row_y + $row_height}] $set_width]
      if {$lower eq "NULL" || $upper eq "NULL"} {
        continue
      }
      set clear 1
      foreach fixed_y [list $row_y [expr {$row_y + $row_height}]] {
        if {![dict exists $fixed_by_y $fixed_y]} {
          continue
        }
        foreach box [dict get $fixed_by_y $fixed_y] {
          if {$place_x < [$box xMax] && $place_x + $set_width > [$box xMin]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        return [list $place_x $row_y [$lower getOrient] [$upper getOrient]]
      }
    }
  }
  return {}
}

# Best place near a point
# Bins within the search radius are tried, the emptiest first and the nearest
# among equals, until one has a legal place.
proc find_place {x y radius} {
  upvar #0 bin bin core core density density units units
  set tries {}
  set steps [expr {int(ceil($radius * $units / $bin))}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set candidate_x [expr {$x + $i * $bin}]
      set candidate_y [expr {$y + $j * $bin}]
      set distance [expr {hypot($i, $j) * $bin}]
      if {$distance > $radius * $units || ![usable $candidate_x $candidate_y]} {
        continue
      }
      set key [list [expr {($candidate_x - [$core xMin]) / $bin}] [expr {($candidate_y - [$core yMin]) / $bin}]]
      set area [expr {[dict exists $density $key] ? [dict get $density $key] : 0}]
      lappend tries [list $area $distance $candidate_x $candidate_y]
    }
  }
  foreach try [lsort -real -index 0 [lsort -real -index 1 $tries]] {
    set legal [legal_place {*}[lrange $try 2 3]]
    if {$legal ne ""} {
      return $legal
    }
  }
  return {}
}

# A chosen place is held at once, so that no later set lands on it.
proc hold_place {x y} {
  upvar #0 fixed_by_y fixed_by_y row_height row_height set_width set_width
  foreach row_y [list $y [expr {$y + $row_height}]] {
    dict lappend fixed_by_y $row_y [odb::Rect $x $row_y [expr {$x + $set_width}] [expr {$row_y + $row_height}]]
  }
}

set points {}

# Control clusters
# The control of each unit gets its sets at its registers' centre, where a
# fix of its logic would find the most cells within reach.
foreach {unit count pattern} $spare_control_units {
  set sets $count
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares.tcl: no registers match $pattern"
  }
  for {set copy 0} {$copy < $sets} {incr copy} {
    lappend points [list $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Places
# Control sets go first, near their registers. A placed set counts in the
# density, so the next set at the same point goes beside it.
set places {}
foreach point $points {
  lassign $point origin x y
  set x [expr {round($x - $set_width / 2)}]
  set y [expr {round($y - $set_height / 2)}]
  set place [find_place $x $y $spare_search_radius]
  if {$place eq ""} {
    error [format "spares.tcl: no room for the %s set near %.1f %.1f um" $origin [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  lappend places [list $origin {*}$place]
  lassign $place x y
  hold_place $x $y
  dict incr density [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]] [expr {$set_width * $set_height}]
}

# Coverage
# Row sites are sampled on a grid. While some lie beyond the reach of every
# set, a set is added at the place that reaches the most of them. The reach
# leaves spare_spacing_margin for the set's own size and for legalization.
set reach [expr {($spare_spacing - $spare_spacing_margin) * $units}]
set samples {}
set sample_step [expr {round($spare_sample_step * $units)}]
# Rows are cut around the macros, so every n-th row is taken by its place,
# not by its order. The farthest sites lie at the edges, so both ends of
# every row and the whole of the first and last rows are sampled too.
set top_row [expr {[$core yMax] - $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set whole [expr {(([$box yMin] - [$core yMin]) / $row_height) % $spare_sample_rows == 0
                   || [$box yMin] == [$core yMin] || [$box yMin] == $top_row}]
  if {$whole} {
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample_step} {
      lappend samples [list $x $y a]
    }
  }
  lappend samples [list [$box xMin] $y a] [list [$box xMax] $y a]
}

# Revision B's sites
# Revision B keeps revision A's sets in its lower 90% and moves its centre
# column down, which frees rows where the column stood. Its sites are
# sampled too, and only sets that revision B keeps in place reach them.
set revision_b_sites [expr {$::env(SPEED_GRADE) eq "1050"}]
set b_core_top [$core yMax]
set b_macro_boxes $macro_boxes
if {$revision_b_sites} {
  source flow/settings_revb.tcl
  set die [$block getDieArea]
  set share_top [expr {[$die yMin] + round($revision_b_height_share * [$die dy])}]
  set margin [expr {round($core_margin * $units)}]
  set b_core_top [expr {[$core yMin] + ($share_top - $margin - [$core yMin]) / $row_height * $row_height}]
  set drop [expr {round($revision_b_centre_drop * $units)}]
  set halo [expr {round($macro_halo * $units)}]
  set b_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set shift [expr {[[$inst getMaster] getName] in $centre_masters ? $drop : 0}]
      set box [$inst getBBox]
      lappend b_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo - $shift}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo - $shift}]]
    }
  }
  set rows_b 0
  set b_top_row [expr {$b_core_top - $row_height / 2}]
  for {set y [expr {[$core yMin] + $row_height / 2}]} {$y < $b_core_top} {incr y $row_height} {
    set xs [list [$core xMin] [$core xMax]]
    foreach box $b_macro_boxes {
      lassign $box lx ly ux uy
      if {$y >= $ly && $y <= $uy} {
        lappend xs $lx $ux
      }
    }
    if {(($y - [$core yMin]) / $row_height) % $spare_sample_rows == 0 || $y == $b_top_row} {
      for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample_step} {
        lappend xs $x
      }
    }
    foreach x $xs {
      set inside 0
      foreach box $b_macro_boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y >= $ly && $y <= $uy} {
          set inside 1
          break
        }
      }
      if {!$inside && $x >= [$core xMin] && $x <= [$core xMax]} {
        lappend samples [list $x $y b]
        incr rows_b
      }
    }
  }
  puts [format "spares: %d sites of revision B sampled, its core top at %.3f um" $rows_b [expr {$b_core_top / double($units)}]]
}

# A set stays in place in revision B when it lies inside revision B's core
# and clear of the centre column's new places.
set kept [dict create]
proc kept_in_b {x y} {
  upvar #0 b_core_top b_core_top b_macro_boxes b_macro_boxes set_width set_width set_height set_height kept kept
  if {[dict exists $kept $x,$y]} {
    return [dict get $kept $x,$y]
  }
  set result [expr {$y + $set_height <= $b_core_top}]
  foreach box $b_macro_boxes {
    lassign $box lx ly ux uy
    if {$x < $ux && $x + $set_width > $lx && $y < $uy && $y + $set_height > $ly} {
      set result 0
    }
  }
  dict set kept $x,$y $result
  return $result
}

proc uncovered {samples places} {
  upvar #0 set_width set_width set_height set_height reach reach
  set left {}
  foreach sample $samples {
    lassign $sample x y revision
    set covered 0
    foreach place $places {
      lassign $place origin place_x place_y
      if {$revision eq "b" && ![kept_in_b $place_x $place_y]} {
        continue
      }
      if {hypot($x - $place_x - $set_width / 2, $y - $place_y - $set_height / 2) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

# Candidate places on a grid of two bins, each with the sites it reaches
set step [expr {2 * $bin}]
set candidates {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    if {[usable $x $y]} {
      set legal [legal_place $x $y]
      if {$legal ne ""} {
        lappend candidates $legal
      }
    }
  }
}

set left [uncovered $samples $places]
set added 0
while {[llength $left]} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate x y
    set count [llength $left]
    incr count -[llength [uncovered $left [list [list coverage $x $y]]]]
    if {$best eq "" || $count > [lindex $best 0]} {
      set best [list $count {*}$candidate]
    }
  }
  if {$best eq "" || [lindex $best 0] == 0} {
    lassign [lindex $left 0] x y
    error [format "spares.tcl: no place reaches %.1f %.1f um" [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  lappend places [list coverage {*}[lrange $best 1 end]]
  set left [uncovered $left [lrange $places end end]]
  incr added
}

# A cover set that later sets made redundant goes again.
set removed 0
for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
  if {[lindex $places $index 0] ne "coverage"} {
    continue
  }
  set trial [lreplace $places $index $index]
  if {![llength [uncovered $samples $trial]]} {
    set places $trial
    incr removed
  }
}
puts [format "spares: %d sets, %d added for coverage and %d of them removed again, %d sampled sites" \
  [llength $places] $added $removed [llength $samples]]

# Sets
# Gate inputs go to the set's own tie cells and outputs stay open. Gates and
# ties are kept from repair. The flop is a scan flop on clk like any other,
# stitched into a chain by the next stage, so that a fix can use it with no
# change to the clock or the scan.
set clock_net [port_net clk]
set enable_net [port_net scan_en]
set tie_pins {tielo {nand2 aoi21 xor2 buf inv flop} tiehi {nor2 oai21}}
set tie_nets {tielo low tiehi high}
set area 0
set index 0
foreach place $places {
  lassign $place origin x y lower_orient upper_orient
  set cells [dict create]
  set row_y $y
  foreach row $rows_of_set orient [list $lower_orient $upper_orient] {
    set cell_x $x
    foreach kind $row {
      set master [$db findMaster [dict get $masters $kind]]
      set inst [odb::dbInst_create $block $master spare_${index}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict set cells $kind $inst
      incr cell_x [$master getWidth]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    incr row_y $row_height
  }

  foreach {tie kinds} $tie_pins {
    set tie_inst [dict get $cells $tie]
    # A net named like its cell would clash with it in a Verilog netlist.
    set tie_net [odb::dbNet_create $block spare_${index}_[dict get $tie_nets $tie]]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    foreach kind $kinds {
      set inst [dict get $cells $kind]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin ne "D"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1
  }

  set flop [dict get $cells flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  set output [odb::dbNet_create $block spare_${index}_flop_qn]
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output

  dict for {kind inst} $cells {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spares: set %d (%s) at %.2f %.2f um" $index $origin [expr {$x / double($units)}] [expr {$y / double($units)}]]
  incr index
}
puts [format "spares: %d sets, %.2f um2" $index [expr {$area / ($units * $units)}]]

write_db $::env(STAGE_DIR)/spares.odb
write_def $::env(STAGE_DIR)/spares.def
