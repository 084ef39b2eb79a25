# Revision B placement: incremental global placement from revision A's places, repair and legalisation

source flow/settings_revb.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/power.odb
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $fast_cells]

set block [ord::get_db_block]

# Clock tree off
# Revision A's tree and SRAM branches were balanced for cells that now move,
# and the tree stage expects the SRAM clock pins on their source nets. Every
# buffer between a clock source and its sinks goes, through the clock gates.
set clock_buffers {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $cell is_buffer]} {
      lappend clock_buffers [$inst getName]
    } elseif {![get_property $cell is_clock_gate]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
# An empty list would remove every buffer of the design.
if {![llength $clock_buffers]} {
  error "revb_place.tcl: no clock tree buffers found"
}
remove_buffers [get_cells $clock_buffers]
puts "revb_place: [llength $clock_buffers] clock tree buffers removed"

# Spare sets
# Revision A placed its sets to cover revision B's sites as well, and fixed
# them in place, so they keep their places here. A set that the cut left
# unplaced, in the ceded rows or under the centre column's new places, goes
# whole to the nearest free place of the new core and is fixed there, and
# so does a set that one of the new tap cells overlaps.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set spare_sets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> set_index]} {
    dict lappend spare_sets $set_index $inst
  }
}
if {![dict size $spare_sets]} {
  error "revb_place.tcl: revision A's database holds no spare cells"
}
set step [expr {round($spare_bin * [$block getDefUnits])}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    dict lappend fixed_by_row [[$inst getBBox] yMin] [$inst getBBox]
  }
}

# Whether a set of the given extent fits at px py, clear of the macros' halos,
# the fixed cells and the sets already placed
set placed_sets [dict create]
proc set_clear {set_index px py width height} {
  upvar #0 core core macro_boxes macro_boxes fixed_by_row fixed_by_row row_height row_height placed_sets placed_sets
  if {$px < [$core xMin] || $py < [$core yMin] || $px + $width > [$core xMax] || $py + $height > [$core yMax]} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box box_lx box_ly box_ux box_uy
    if {$px < $box_ux && $px + $width > $box_lx && $py < $box_uy && $py + $height > $box_ly} {
      return 0
    }
  }
  for {set row_y $py} {$row_y < $py + $height} {incr row_y $row_height} {
    if {[dict exists $fixed_by_row $row_y]} {
      foreach box [dict get $fixed_by_row $row_y] {
        if {$px < [$box xMax] && $px + $width > [$box xMin]} {
          return 0
        }
      }
    }
  }
  dict for {other box} $placed_sets {
    lassign $box box_lx box_ly box_ux box_uy
    if {$other != $set_index && $px < $box_ux && $px + $width > $box_lx && $py < $box_uy && $py + $height > $box_ly} {
      return 0
    }
  }
  return 1
}

proc set_extent {members} {
  set lx [::tcl::mathfunc::min {*}[lmap inst $members {lindex [$inst getLocation] 0}]]
  set ly [::tcl::mathfunc::min {*}[lmap inst $members {lindex [$inst getLocation] 1}]]
  set width [expr {[::tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]] - $lx}]
  set height [expr {[::tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]] - $ly}]
  return [list $lx $ly $width $height]
}

# Moves a set, in its own arrangement, to the free place nearest to x y
proc gather_set {set_index members x y} {
  upvar #0 core core step step row_orient row_orient placed_sets placed_sets
  lassign [set_extent $members] lx ly width height
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  for {set ring 0} {$ring < 40} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set place_x [expr {$x + $i * $step}]
        set place_y [expr {$y + $j * $step}]
        set distance [expr {hypot($place_x - $x, $place_y - $y)}]
        if {($best eq "" || $distance < [lindex $best 0]) && [set_clear $set_index $place_x $place_y $width $height]} {
          set best [list $distance $place_x $place_y]
        }
      }
    }
    if {$best ne ""} {
      lassign $best distance place_x place_y
      foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        set new_y [expr {$inst_y - $ly + $place_y}]
        # A fixed cell refuses a new origin, so it is released for the move.
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get $row_orient $new_y]
        $inst setLocation [expr {$inst_x - $lx + $place_x}] $new_y
        $inst setPlacementStatus FIRM
      }
      dict set placed_sets $set_index [list $place_x $place_y [expr {$place_x + $width}] [expr {$place_y + $height}]]
      return $distance
    }
  }
  error "revb_place.tcl: no room for spare set $set_index"
}

# Sets that the cut displaced, or that a new tap cell overlaps
# The sets that keep their places are held first, so that a moved set keeps
# clear of them.
set staying {}
set displaced {}
dict for {set_index members} $spare_sets {
  lassign [set_extent $members] lx ly width height
  if {[set_clear $set_index $lx $ly $width $height]} {
    lappend staying $set_index
    dict set placed_sets $set_index [list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]
  } else {
    lappend displaced $set_index
  }
}
set moved_sets 0
foreach set_index $displaced {
  set members [dict get $spare_sets $set_index]
  lassign [set_extent $members] lx ly width height
  gather_set $set_index $members $lx [expr {min($ly, [$core yMax])}]
  lassign [[lindex $members 0] getLocation] x y
  puts [format "revb_place: spare set %s moved to %.2f %.2f um" $set_index \
    [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
  incr moved_sets
}
puts "revb_place: [dict size $spare_sets] spare sets, $moved_sets moved"

# Corner of the east bank
# The return bus leaves the banks' channel at its south mouth and turns east
# under the east bank to the lanes' load registers, and lane 0's load logic
# crowded into the bank's south-east corner, where the global route ran over
# the reserve. A soft blockage keeps the global placement out of that corner.
set east_bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && ($east_bank eq "" || [[$inst getBBox] xMin] > [$east_bank xMin])} {
    set east_bank [$inst getBBox]
  }
}
if {$east_bank eq ""} {
  error "revb_place.tcl: no edge bank found"
}
set units [$block getDefUnits]
lassign $revision_b_corner_blockage west east south north
set corner_blockage [odb::dbBlockage_create $block [expr {[$east_bank xMax] - round($west * $units)}] \
  [expr {[$east_bank yMin] - round($south * $units)}] [expr {[$east_bank xMax] + round($east * $units)}] \
  [expr {[$east_bank yMin] + round($north * $units)}]]
$corner_blockage setSoft

# Global placement from revision A's places
# Cells of the ceded rows start among their neighbours, and the rest spread
# out from where they stood until the density target is met.
global_placement -incremental -timing_driven -density $revision_b_place_density -random_seed $place_seed

odb::dbBlockage_destroy $corner_blockage

# Electrical and setup repair, then legalisation, as in revision A
estimate_parasitics -placement
with_case_ports_free repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

write_db $::env(STAGE_DIR)/detail_place.odb
write_def $::env(STAGE_DIR)/detail_place.def
