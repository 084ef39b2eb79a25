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

# Outline
set core_area [expr {$macro_area + $cell_area * $cell_area_growth / $target_utilization}]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die, margins included, is held to the aspect ratio.
set stretch [expr {2 * $core_margin * ($aspect_ratio - 1)}]
set core_height [expr {(-$stretch + sqrt($stretch * $stretch + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $core_height + $stretch}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
puts [format "floorplan: cells %.0f um2 (scan), macros %.0f um2, core %d sites x %d rows (%.2f x %.2f um)" \
  $cell_area $macro_area $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# The core is a whole number of sites and rows, so nothing is lost to snapping.
set core_ux [expr {$core_margin + $sites * $site_width}]
set core_uy [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
