# A top of two abstracts, placed, powered from the bump rows and routed

source flow/settings.tcl
set work $::env(PLACED_TOP_WORK)
source flow/cells.tcl
foreach file [cell_lef_files] {
  read_lef $file
}
read_lef $::env(BLOCK_LEF)
read_verilog $work/top.v
link_design parowan_dme_pair

# Outline
# Each block gets a slot of revision A's outline, so that the top is the same
# for either revision. The channel between the slots carries the east block's
# west pins to the south edge, since the west block stands in their way. The
# margins and the channel are multiples of 0.432 um in x and 2.16 um in y, so
# that the block pins stay on the top's M4 and M5 tracks.
set top_margin 10.8
set top_channel 21.6
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster parowan_dme]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
if {$block_width > $die_width + 1e-6 || $block_height > $die_height + 1e-6} {
  error "placed_top: the abstract is $block_width x $block_height um, larger than the slot of $die_width x $die_height um"
}
set top_width [expr {2 * $top_margin + 2 * $die_width + $top_channel}]
set top_height [expr {2 * $top_margin + $die_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $top_width $top_height] -core_area [list 0 0 $top_width $top_height]
source $platform_dir/openRoad/make_tracks.tcl

# Blocks
set channel_x [expr {$top_margin + $die_width}]
set east_x [expr {$channel_x + $top_channel}]
place_inst -name u_builder0 -location [list $top_margin $top_margin] -orientation R0 -status FIRM
place_inst -name u_builder1 -location [list $east_x $top_margin] -orientation R0 -status FIRM

# Top pins
# Every pin faces its block pin across the margin, on the block pin's layer.
# The east block's west pins go to the south edge of the channel in the
# order of the block pins, at their pitch.
set channel_pins {}
set placed {}
foreach name {u_builder0 u_builder1} {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    if {$port in $placed} continue
    lappend placed $port
    set shape [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    set sides [list \
      [list west [expr {[$shape xMin] - [$outline xMin]}]] \
      [list south [expr {[$shape yMin] - [$outline yMin]}]] \
      [list north [expr {[$outline yMax] - [$shape yMax]}]] \
      [list east [expr {[$outline xMax] - [$shape xMax]}]]]
    set side [lindex [lsort -integer -index 1 $sides] 0 0]
    if {$side eq "south"} {
      place_pin -pin_name $port -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
    } elseif {$side eq "north"} {
      place_pin -pin_name $port -layer [$layer getName] -location [list $x $top_height] -force_to_die_boundary
    } elseif {$side eq "west" && $name eq "u_builder0"} {
      place_pin -pin_name $port -layer [$layer getName] -location [list 0 $y] -force_to_die_boundary
    } elseif {$side eq "west"} {
      lappend channel_pins [list $y $port]
    } else {
      error "placed_top: pin [[$iterm getMTerm] getName] of $name lies on the east edge"
    }
  }
}
set channel_pins [lsort -real -index 0 $channel_pins]
set first_y [lindex $channel_pins 0 0]
set span [expr {[lindex $channel_pins end 0] - $first_y}]
set channel_inset 1.08
if {$span + 2 * $channel_inset > $top_channel} {
  error "placed_top: the east block's west pins span $span um, more than the channel takes"
}
foreach entry $channel_pins {
  lassign $entry y port
  place_pin -pin_name $port -layer $pin_ver_layer -location [list [expr {$channel_x + $channel_inset + $y - $first_y}] 0] -force_to_die_boundary
}
puts "placed_top: [llength $placed] top pins placed"

# Supply
# One Pad strap lies along each bump row of the sign-off model, as wide as a
# bump, VDD and VSS in turn, and lands on every M9 strap of its own net in both
# blocks. The offset places the centre of the first strap. Failures
# are printed and the route goes on, so that the check can name them.
add_global_connection -net VDD -inst_pattern {^u_builder[01]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_builder[01]$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins Pad -starts_with POWER
add_pdn_stripe -grid top -layer Pad -width $bump_size -pitch $bump_pitch \
  -offset [expr {$top_margin + $bump_first_y}] -starts_with POWER
define_pdn_grid -name blocks -voltage_domains CORE -macro -instances {^u_builder[01]$}
add_pdn_connect -grid blocks -layers {M9 Pad}
if {[catch {pdngen} message]} {
  puts "placed_top: power grid failed: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "placed_top: supply $net open: $message"
  } else {
    puts "placed_top: supply $net joined"
  }
}

# Route
# Global routing goes on past overflow, so that the detailed route shows
# where a pin can't be reached. A router that stops is reported like the grid.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[catch {global_route -allow_congestion -verbose} message]} {
  puts "placed_top: global route failed: $message"
} elseif {[catch {detailed_route -output_drc $work/drc.rpt \
                   -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer} message]} {
  puts "placed_top: detailed route failed: $message"
}
write_def $work/routed.def
puts "placed_top: done"
