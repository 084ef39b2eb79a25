# Revision A1: the change's gates on revision A's spare cells, connected but not yet routed

source flow/settings.tcl
read_db $::env(REVISION_A_DB)
source $::env(ECO_PLAN)

set block [ord::get_db_block]

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Pins to their new nets
# A spare and its tie nets are kept from repair; the mark comes off the spares
# that the change uses and off the nets that they leave.
set changed [dict create]
proc reconnect {inst pin net_name} {
  upvar changed changed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "reva1_eco.tcl: [$inst getName] has no pin $pin"
  }
  set net [net_named $net_name]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $iterm connect $net
  dict set changed $net_name 1
}

set used {}
foreach entry $eco_cells {
  lassign $entry name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "reva1_eco.tcl: no spare $name"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    reconnect $inst $pin $net_name
  }
  lappend used $name
}
foreach entry $eco_pins {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "reva1_eco.tcl: no instance $name"
  }
  reconnect $inst $pin $net_name
}

# Wires of the changed nets go; the router lays them again
set nets [lsort [dict keys $changed]]
set out [open $::env(STAGE_DIR)/changed_nets.txt w]
foreach name $nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  puts $out $name
}
close $out
puts "reva1_eco: [llength $used] spares used, [llength $nets] nets changed"

write_db $::env(STAGE_DIR)/eco_connect.odb
write_def $::env(STAGE_DIR)/eco_connect.def
