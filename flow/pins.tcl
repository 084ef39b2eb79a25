# Pins: south stream on the south edge, north stream on the north edge, reset and test on the west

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
set west [concat [ports_like clk] [ports_like rst_n] [ports_like test_mode] [ports_like scan_*]]

# Each interface keeps its pins together and in order. Revision B moves the
# north edge and keeps the order and spacing there; the others stay put.
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $south -group -order
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $north -group -order
set_io_pin_constraint -pin_names $west -region left:0-[expr {$west_pin_share * $die_height}]
set_io_pin_constraint -pin_names $west -group -order

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_distance \
  -corner_avoidance $pin_corner_avoidance -exclude right:*

write_db $::env(STAGE_DIR)/pins.odb
write_def $::env(STAGE_DIR)/pins.def
