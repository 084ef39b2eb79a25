# Picture of global-route congestion
# The heat map is filled only in a GUI session, so this runs under -gui with
# an offscreen display, and any error must end the session, which would
# otherwise wait for input.

if {[catch {
  source flow/settings.tcl
  source flow/libraries.tcl
  read_def $::env(DEF_FILE)

  # The SDC names the clock, so that the tree's nets keep to their own layers.
  read_sdc constraints/parowan_dme.sdc

  # Global route as the flow sets it
  # The layout tool's database can't be read here, so its placement is routed
  # again from the DEF with the flow's layers, reserve and rounds.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
  global_route -congestion_iterations $global_route_iterations -verbose

  gui::dump_heatmap Routing $::env(HEATMAP_FILE)

  # Heat map over the macros, without cells and wires
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1600 $::env(IMAGE_FILE)
  puts "picture_congestion: wrote $::env(IMAGE_FILE)"
} message]} {
  puts "picture_congestion: $message"
  exit 1
}
exit
