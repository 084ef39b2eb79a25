# Floorplan: outline, rows, tracks and routing layers

source flow/settings.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design parowan_dme
read_sdc constraints/parowan_dme.sdc

# Cell area of the netlist after the scan swap
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set twin [$db findMaster [dict get $scan_flop_map $name]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Outline
# The core is a whole number of sites and rows inside the margins.
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_ux [expr {$core_margin + $sites * $site_width}]
set core_uy [expr {$core_margin + $rows * $row_height}]
if {abs($core_ux + $core_margin - $die_width) > 1e-6 || abs($core_uy + $core_margin - $die_height) > 1e-6} {
  error "floorplan.tcl: the outline $die_width x $die_height um is off the placement grid"
}
set free_area [expr {$sites * $site_width * $rows * $row_height - $macro_area}]
puts [format "floorplan: cells %.0f um2 (scan), macros %.0f um2, core %d sites x %d rows, %.1f%% before layout" \
  $cell_area $macro_area $sites $rows [expr {100 * $cell_area / $free_area}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
