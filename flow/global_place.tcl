# Global placement, timing driven, with the scan flops in

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/scan.odb
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $fast_cells]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macro columns
# Each lane's macros make one column, and the edge banks and the output
# buffer the centre column.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set column centre
  regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> column
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  if {[dict exists $columns $column]} {
    lassign [dict get $columns $column] column_lx column_ux
    set lx [expr {min($lx, $column_lx)}]
    set ux [expr {max($ux, $column_ux)}]
  }
  dict set columns $column [list $lx $ux [$inst getOrient]]
}

# Lane strips
# Left to itself, the placer split the two east lanes north and south rather
# than side by side, so that lane 2's logic stood on both sides of lane 1's
# store column and its nets crossed the stores on M6, the only horizontal
# layer there. A first placement by wire length alone therefore holds each
# lane's registers and clock gates to its strip, from its own column to the
# next column on its pin side. The timing-driven placement then starts from
# there without the strips, since as fences they would leave the other cells
# too little room.
set strips {}
dict for {lane column} $columns {
  if {$lane eq "centre"} {
    continue
  }
  lassign $column lx ux orientation
  if {$orientation eq "MY"} {
    set edge [$core xMax]
    foreach other [dict values $columns] {
      if {[lindex $other 0] >= $ux} {
        set edge [expr {min($edge, [lindex $other 0])}]
      }
    }
    set box [list $lx [$core yMin] $edge [$core yMax]]
  } else {
    set edge [$core xMin]
    foreach other [dict values $columns] {
      if {[lindex $other 1] <= $lx} {
        set edge [expr {max($edge, [lindex $other 1])}]
      }
    }
    set box [list $edge [$core yMin] $ux [$core yMax]]
  }
  set region [odb::dbRegion_create $block lane_strip_$lane]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region lane_strip_$lane]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]" [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts [format "global_place: lane %s strip from %.3f to %.3f um, %d cells" $lane \
    [expr {double([lindex $box 0]) / [$block getDefUnits]}] [expr {double([lindex $box 2]) / [$block getDefUnits]}] \
    [llength [$group getInsts]]]
  lappend strips $region $group
}
if {[llength $strips] == 0} {
  error "global_place.tcl: no lane columns found"
}
global_placement -skip_nesterov_place -random_seed $place_seed

# Strips off
foreach {region group} $strips {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Edge staging above the banks
# Each lane's edge unit stages a stored edge in 363 registers and sends it to
# the edge banks' write select, 128 bits a word, in the channel between the
# banks. Left free, the placer put all three lanes' staging registers south of
# the output buffer, so their write data ran west under the south end of
# bank 1 beside the return bus to the lanes' load registers, 33 tracks over
# the reserve. The staging registers and their input gates are therefore held
# in a band just above the banks, at the channel's north mouth, for the
# timing-driven placement. The band is only as deep as they need at the
# placement density, since a region is closed to all other cells, and it is
# dropped after this stage.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 2} {
  error "global_place.tcl: [llength $banks] edge banks"
}
set staging [odb::dbRegion_create $block edge_staging]
set staging_group [odb::dbGroup_create $staging edge_staging]
set staging_area 0
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[[0-9]+\\?\]\.u_lane\.u_edges\.stage\\?\[} [$inst getName]]} {
    continue
  }
  set members [list $inst]
  set input [[$inst findITerm D] getNet]
  if {$input ne "NULL" && [llength [$input getITerms]] == 2} {
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] && [$driver getGroup] eq "NULL"} {
        lappend members $driver
      }
    }
  }
  foreach member $members {
    $staging_group addInst $member
    set staging_area [expr {$staging_area + [[$member getMaster] getWidth] * double([[$member getMaster] getHeight])}]
  }
}
set staging_lx [::tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set staging_ux [::tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set staging_ly [expr {[::tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]] + round($macro_halo * [$block getDefUnits])}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set staging_rows [expr {int(ceil($staging_area / $place_density / ($staging_ux - $staging_lx) / $row_height))}]
set staging_uy [expr {$staging_ly + $staging_rows * $row_height}]
odb::dbBox_create $staging $staging_lx $staging_ly $staging_ux $staging_uy
puts [format "global_place: edge staging, %d cells in x %.3f to %.3f um, y %.3f to %.3f um" \
  [llength [$staging_group getInsts]] {*}[lmap value [list $staging_lx $staging_ux $staging_ly $staging_uy] {expr {double($value) / [$block getDefUnits]}}]]

# Timing-driven placement
global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed

# Edge staging free
foreach inst [$staging_group getInsts] {
  $staging_group removeInst $inst
}
odb::dbGroup_destroy $staging_group
odb::dbRegion_destroy $staging

write_db $::env(STAGE_DIR)/global_place.odb
write_def $::env(STAGE_DIR)/global_place.def
