# Revision A1: routes of the changed nets, with every other wire held where it lies

source flow/settings_reva1.tcl
source flow/libraries.tcl
read_def $::env(STAGE_DIR)/eco_connect.def

set block [ord::get_db_block]
set changed {}
set file [open $::env(STAGE_DIR)/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Held nets
# The router moves the wires of nets beside the ones it routes, clock trunks
# included, whatever their wire type or marks. Every other net is therefore
# made special, with its wires copied into special wires, which the router
# takes as fixed shapes. This session is a scratch copy, read from the DEF;
# only the changed nets' routes leave it.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "reva1_route: $held nets held, [dict size $changed] to route"

set_routing_layers -signal $min_routing_layer-$eco_top_routing_layer -clock $min_clock_layer-$eco_top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$eco_top_routing_layer $global_route_adjustment
global_route -congestion_iterations $global_route_iterations -verbose
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $eco_top_routing_layer

write_def $::env(STAGE_DIR)/route.def
