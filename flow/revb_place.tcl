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

# Global placement from revision A's places
# Cells of the ceded rows start among their neighbours, and the rest spread
# out from where they stood until the density target is met.
global_placement -incremental -timing_driven -density $revision_b_place_density -random_seed $place_seed

# Electrical and setup repair, then legalisation, as in revision A
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

write_db $::env(STAGE_DIR)/detail_place.odb
write_def $::env(STAGE_DIR)/detail_place.def
