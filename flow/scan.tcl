# Scan flop swap: each flop becomes its SDFH twin, enabled by scan_en

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/power.odb

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# Flops to their scan twins
# Until the chains are stitched, SI takes the flop's own QN. A shared tie
# cell would take a buffer at every pin, and the short loop is timed like
# the chain hops that replace it.
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set count 0
foreach inst $flops {
  # The twin has two more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
  set pins {}
  foreach pin {CLK D QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr count
}
puts "scan: $count flops swapped"

# Clock gates open in test mode
# Inferred gates come with their test enable tied low; test_mode must open
# them, as it opens the instantiated ones, or shift would stop at them.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $test_mode} {
      $enable disconnect
      $enable connect $test_mode
      incr gates
    }
  }
}
puts "scan: $gates clock gates moved to test_mode"

# Tie nets left without loads go
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set only [lindex [$net getITerms] 0]
    if {[string match TIE* [[[$only getInst] getMaster] getName]]} {
      set inst [$only getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
  }
}

global_connect

write_db $::env(STAGE_DIR)/scan.odb
write_def $::env(STAGE_DIR)/scan.def
