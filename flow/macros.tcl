# Macro placement: lane columns at the strip edges, edge table and output buffer in the centre

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Macros by master, lane macros by their lane
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc lane_of {name} {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    error "macros.tcl: $name is in no lane"
  }
  return $lane
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Snap to the grid from the core origin, inwards
proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc on_grid_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Pin edge on a track
# The macros' M4 pins are 24 nm squares at the very edge, with supply pins
# 24 nm behind them. Unless a track of the layer above crosses the pins, the
# router reaches them along M4 and leaves end-of-line faults. The macro moves
# by whole sites, R0 to the west and MY to the east, until such a track
# crosses the outer half of the pins. The grid also drops a via stack from
# every M9 strap over a macro, and a stack close inside the pin edge blocks
# the way to the pins, so the first strap inside must stand clear of them.
proc on_pin_track {name x orientation} {
  upvar site_width site_width core_lx core_lx
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::pin_track_layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]
  set direction [expr {$orientation eq "MY" ? 1 : -1}]
  set strap_origin [expr {$core_lx + $::m9_offset}]
  set strap_step [expr {$::m9_pitch / 2.0}]
  for {set shift 0} {$shift < 64} {incr shift} {
    set moved [expr {$x + $direction * $shift * $site_width}]
    set edge [expr {$orientation eq "MY" ? $moved + $width - $::macro_pin_size : $moved}]
    set ahead [expr {fmod($step - fmod($edge - $origin, $step) + 1e-6, $step)}]
    if {$ahead > $::macro_pin_size / 2 + 2e-6} continue
    set pin_edge [expr {$orientation eq "MY" ? $moved + $width : $moved}]
    set behind [expr {fmod(fmod($pin_edge - $strap_origin, $strap_step) + $strap_step, $strap_step)}]
    set inside [expr {$orientation eq "MY" ? $behind : fmod($strap_step - $behind, $strap_step)}]
    if {$inside >= $::macro_strap_clearance} {
      return $moved
    }
  }
  error "macros.tcl: no site puts a $::pin_track_layer track on the pins of $name clear of the M9 straps"
}

proc place {name x y orientation} {
  upvar core_lx core_lx core_ly core_ly site_width site_width macro_y_step macro_y_step
  set x [on_grid $x $core_lx $site_width]
  set x [on_pin_track $name $x $orientation]
  set y [on_grid_up $y $core_ly $macro_y_step]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-18s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $x $y $orientation]
  return [expr {$y + double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits]}]
}

set grids [macros_of fakeram_256x64]
set stores [macros_of fakeregfile_128x64]
set banks [macros_of fakeram_256x128]
set output_buffer [macros_of fakeram7_64x256]
set lanes [llength $grids]
if {[llength $stores] != 2 * $lanes || [llength $banks] != 2 || [llength $output_buffer] != 1} {
  error "macros.tcl: expected a grid buffer and two candidate stores a lane, two edge banks and one output buffer"
}

lassign [size_of fakeram_256x64] grid_width grid_height
lassign [size_of fakeregfile_128x64] store_width store_height
lassign [size_of fakeram_256x128] bank_width bank_height
lassign [size_of fakeram7_64x256] output_width output_height

# Lane columns sit midway between the south edge and revision B's north edge.
# Revision B's core takes the whole rows below its share of the outline.
set die_uy [expr {double([[$block getDieArea] yMax]) / $dbu}]
set revision_b_rows [expr {int(floor(($revision_b_height_share * $die_uy - $core_margin - $core_ly) / $row_height + 1e-6))}]
set revision_b_top [expr {$core_ly + $revision_b_rows * $row_height}]
set column_height [expr {$grid_height + 2 * $store_height + 2 * $macro_stack_gap}]
set band [expr {($revision_b_top - $core_ly - $column_height) / 2}]
set column_bottom [expr {$core_ly + $band}]
set column_top [expr {$column_bottom + $column_height}]
if {$band < 2 * $macro_halo} {
  error "macros.tcl: the lane columns do not fit below revision B's north edge"
}

# Centre column
# The banks face each other across the edge table's own logic, so their outer
# edges show their backs to the pin edges of the lanes beside them. All lane
# strips are equally wide, so with an odd count the column sits off centre.
set half [expr {$lanes / 2}]
set centre_width [expr {2 * $bank_width + $edge_logic_width + $output_channel_width + $output_width}]
set strip_pitch [expr {($core_ux - $core_lx - $centre_width - 2 * $centre_gap) / $lanes}]
set centre_lx [expr {$core_lx + $half * $strip_pitch + $centre_gap}]
set centre_ux [expr {$centre_lx + $centre_width}]
set bank_x0 $centre_lx
set bank_x1 [expr {$bank_x0 + $bank_width + $edge_logic_width}]
set output_x [expr {$bank_x1 + $bank_width + $output_channel_width}]
place [lindex $banks 0] $bank_x0 [expr {$column_top - $bank_height}] MY
place [lindex $banks 1] $bank_x1 [expr {$column_top - $bank_height}] R0
place [lindex $output_buffer 0] $output_x [expr {$column_top - $output_height}] R0

# Lane strips
# West lanes are mirrored so that their pins face east into the lane's logic,
# east lanes face west. Each column stands with its back on the outer edge of
# its strip, which leaves no dead-end strip beside the narrower stores. The
# outer lane's buses cross the inner lane's column between its grid buffer
# and its first store, so that gap is a channel, and the column grows north
# from where the centring rule puts the grid buffer.
foreach grid $grids {
  set lane [lane_of $grid]
  set lane_stores {}
  foreach store $stores {
    if {[lane_of $store] == $lane} {
      lappend lane_stores $store
    }
  }
  if {$lane < $half} {
    set strip_lx [expr {$core_lx + $lane * $strip_pitch}]
    set grid_x $strip_lx
    set store_x $strip_lx
    set orientation MY
  } else {
    set strip_ux [expr {$core_ux - ($lanes - 1 - $lane) * $strip_pitch}]
    set grid_x [expr {$strip_ux - $grid_width}]
    set store_x [expr {$strip_ux - $store_width}]
    set orientation R0
  }
  set top [place $grid $grid_x $column_bottom $orientation]
  set gap $lane_channel_width
  foreach store $lane_stores {
    set top [place $store $store_x [expr {$top + $gap}] $orientation]
    set gap $macro_stack_gap
  }
  if {$top + $macro_halo > $revision_b_top} {
    error "macros.tcl: lane $lane's column ends above revision B's north edge"
  }
}

# Channel mouths
# Soft blockages at both ends of each pin channel keep the first placement
# from piling cells where the channel's wires leave it; repair may still use them.
proc soft_blockage {lx ly ux uy} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {int($lx * $dbu)}] [expr {int($ly * $dbu)}] [expr {int($ux * $dbu)}] [expr {int($uy * $dbu)}]]
  $blockage setSoft
}
set edge_logic_lx [expr {$bank_x0 + $bank_width}]
set output_channel_lx [expr {$bank_x1 + $bank_width}]
foreach {lx ux top} [list $edge_logic_lx $bank_x1 [expr {$column_top - $bank_height}] \
                          $output_channel_lx $output_x [expr {$column_top - $output_height}]] {
  soft_blockage $lx [expr {$top - $channel_mouth_depth}] $ux $top
  soft_blockage $lx $column_top $ux [expr {$column_top + $channel_mouth_depth}]
}

write_db $::env(STAGE_DIR)/macros.odb
write_def $::env(STAGE_DIR)/macros.def
