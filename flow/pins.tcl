# Pins: south stream on the south edge, north stream on the north edge, clock, reset and test on the west

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/macros.odb
read_sdc constraints/parowan_dme.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc ports_like {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  lsort -dictionary $found
}

set south [concat [ports_like s_valid] [ports_like s_ready] [ports_like s_data*]]
set north [concat [ports_like n_valid] [ports_like n_ready] [ports_like n_data*]]
set west [concat [ports_like rst_n] [ports_like test_mode] [ports_like scan_*]]

# West pins
# The west edge faces lane 0's SRAM column from the grid buffer up to the
# second store, so a pin there is 15 um or more of wire from the first cell
# that can stand near it. A timing model of the block lumps that wire into
# the pin's load, and the top's driver then sees it lumped where flat timing
# sees it behind its resistance: the models read the clock 2 to 7 ps late
# and the long scan inputs up to 8 ps off (run 030). The reset and test pins
# therefore stand in the south-west corner, below the lowest macro on that
# edge, where rows reach the edge and each port gets a buffer beside its pin
# (flow/scan_stitch.tcl). They keep their order, south to north, on every
# west_pin_tracks-th M4 track. This is also in the southern 90% of the edge,
# which revision B keeps.
set core [$block getCoreArea]
set column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] - [$core xMin] < $west_macro_reach * $dbu} {
    lappend column [list [$box yMin] [$box yMax]]
  }
}
set column [lsort -integer -index 0 $column]
set west_macro_bottom [expr {[llength $column] ? [lindex $column 0 0] : [$die yMax]}]
set layer [[ord::get_db_tech] findLayer $pin_hor_layer]
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer -unique [$grid getGridY]]
set keep_out [expr {round(($macro_halo + $west_pin_margin) * $dbu)}]
set low [expr {[$core yMin] + round($west_pin_margin * $dbu)}]
set high [expr {$west_macro_bottom - $keep_out}]
set slots {}
set count 0
foreach y $tracks {
  if {$y < $low || $y > $high} {
    continue
  }
  if {$count % $west_pin_tracks == 0} {
    lappend slots $y
  }
  incr count
}
if {[llength $slots] < [llength $west]} {
  error "pins.tcl: [llength $slots] west pin slots between [expr {double($low) / $dbu}] and [expr {double($high) / $dbu}] um for [llength $west] pins"
}
set pin_width [expr {[$layer getWidth]}]
set pin_length [expr {$west_pin_length * $dbu}]
proc place_west_pin {name y} {
  global pin_hor_layer pin_length pin_width dbu
  place_pin -pin_name $name -layer $pin_hor_layer -location [list [expr {0.5 * $pin_length / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
}
set corner_slots [lrange $slots 0 [expr {[llength $west] - 1}]]
foreach name $west y $corner_slots {
  place_west_pin $name $y
}
puts [format "pins: %d west pins from %.3f to %.3f um, below the macro at %.3f um" [llength $west] \
  [expr {double([lindex $corner_slots 0]) / $dbu}] [expr {double([lindex $corner_slots end]) / $dbu}] \
  [expr {double($west_macro_bottom) / $dbu}]]

# Clock pin
# clk enters on the west edge at the height of the tree's root, or as near
# to it as lane 0's SRAM column allows, so that the trunk from its port
# buffer (flow/cts.tcl) runs straight east to the root. The root stands near
# the middle of the core's height (clock_root_height_share). The candidates
# are the free spans of the edge: above the corner pins, the gaps between
# the column's macros outside their halos, and above the column up to
# revision B's core top. Rows reach the edge in each of them, so the port
# buffer takes the row beside the pin as the others do.
set root_y [expr {[$core yMin] + $clock_root_height_share * ([$core yMax] - [$core yMin])}]
set spans {}
if {[llength $slots] > [llength $west]} {
  lappend spans [list [lindex $slots [llength $west]] $high]
}
for {set index 1} {$index < [llength $column]} {incr index} {
  lappend spans [list [expr {[lindex $column [expr {$index - 1}] 1] + $keep_out}] \
    [expr {[lindex $column $index 0] - $keep_out}]]
}
set west_top [expr {[$die yMin] + round($west_pin_share * ([$die yMax] - [$die yMin]))}]
if {[llength $column]} {
  lappend spans [list [expr {[lindex $column end 1] + $keep_out}] \
    [expr {$west_top - round(($core_margin + $west_pin_margin) * $dbu)}]]
}
set clock_y ""
foreach span $spans {
  lassign $span span_low span_high
  foreach y $tracks {
    if {$y < $span_low || $y > $span_high} {
      continue
    }
    if {$clock_y eq "" || abs($y - $root_y) < abs($clock_y - $root_y)} {
      set clock_y $y
    }
  }
}
if {$clock_y eq ""} {
  error "pins.tcl: no free span on the west edge holds clk"
}
place_west_pin clk $clock_y
puts [format "pins: clk at %.3f um on the west edge, %.3f um from the tree root's expected height %.3f um" \
  [expr {double($clock_y) / $dbu}] [expr {abs($clock_y - $root_y) / double($dbu)}] [expr {double($root_y) / $dbu}]]

# South and north
# Each interface keeps its pins together and in order. Revision B moves the
# north edge and keeps the order and spacing there; the others stay put.
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $south -group -order
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $north -group -order

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_distance \
  -corner_avoidance $pin_corner_avoidance -exclude right:* -exclude left:*

write_db $::env(STAGE_DIR)/pins.odb
write_def $::env(STAGE_DIR)/pins.def
