# Clock tree, SRAM clock branches, and repair at both corners

source flow/settings.tcl
source flow/corners.tcl
source flow/pin_buffers.tcl
read_db $::env(STAGE_DIR)/detail_place.odb
read_sdc constraints/parowan_dme.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $fast_cells]

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well before their registers. They are taken off here and get
# branches of their own from the same source net once the tree stands. A
# port behind its own clock gate is taken off at the gate's clock input, so
# that the gate stays beside its SRAM and the branch drives the gate.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set load $iterm
    foreach other [[$iterm getNet] getITerms] {
      set gate [$other getInst]
      if {[$other isOutputSignal] && [string match $macro_gate_pattern [[$gate getMaster] getName]]} {
        set load [$gate findITerm $macro_gate_clock_pin]
      }
    }
    lappend macro_clocks [list $load [[$load getNet] getName] $iterm]
    $load disconnect
    incr found
  }
  if {!$found} {
    error "cts.tcl: [$inst getName] has no clock on any of $macro_clock_pins"
  }
}
puts "cts: [llength $macro_clocks] SRAM clock loads taken off the tree"

# Clock gate drive
# The gates that synthesis uses are ICGx2. On the branch that set the
# insertion delay, through the packer's gate and then one that synthesis
# added, each ICGx2 took 35 to 50 ps to drive the first buffers of its own
# subtree, with a 77 ps edge. Every gate on the register tree is therefore
# swapped for the same gate of a stronger drive, 0.1 um wider, before the
# tree is built. The SRAM gates drive one buffer each and stay as they are.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match $macro_gate_pattern [[$inst getMaster] getName]] || [$inst getMaster] eq $gate_master} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
detailed_placement
puts "cts: $swapped register clock gates swapped to $clock_gate_cell"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_sink_slew

# SRAM clock branches
# The SRAMs run on the free clock, whose nets also feed the lane clock gates.
# SRAM wires hung on those nets slowed every register behind the gates by up
# to 50 ps, and one branch from the clock pin was far too slow across the die.
# Each column of stacked macros therefore gets a tap buffer right beside the
# nearest pin of a free trunk net, so that the tree sees one more pin and no
# wire. The tap feeds a buffer in the middle of the column, that one a
# buffer at each macro's clock pins, and delay buffers go ahead of the last
# until the macro is clocked just before the registers' mean.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$out getNet]]
        }
      }
    }
  }
  return $nets
}

proc clocks_registers {net} {
  global scan_flop_pattern
  foreach iterm [$net getITerms] {
    if {[string match $scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Clock arrival at a pin at the slow corner, midway between early and late, in ps
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts.tcl: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc pins_of {iterms} {
  lmap iterm $iterms {get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"}
}

# Registers' mean arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend register_latencies [clock_arrival $pin]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
set target [expr {$register_mean - $macro_clock_lead}]
puts [format "cts: registers' mean clock arrival %.1f ps, SRAM target %.1f ps" $register_mean $target]

# Macros by source net, then by column
set dbu [$block getDefUnits]
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry load source iterm
  dict lappend macro_pins $source [[$iterm getInst] getName] $load $iterm
}
dict for {source entries} $macro_pins {
  set net [$block findNet $source]
  set by_macro [dict create]
  set macro_terms [dict create]
  foreach {name load iterm} $entries {
    dict lappend by_macro $name $load
    dict lappend macro_terms $name $iterm
  }
  set columns {}
  dict for {name iterms} $macro_terms {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set placed 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
      if {abs([lindex $columns $index 0] - $x) < $macro_column_distance} {
        lset columns $index 2 [concat [lindex $columns $index 2] [list $name]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend columns [list $x $y [list $name]]
    }
  }

  set trunks {}
  foreach trunk [tree_nets $net] {
    if {![clocks_registers $trunk]} {
      lappend trunks $trunk
    }
  }
  foreach column $columns {
    lassign $column x y names
    set column_pins {}
    set ys {}
    foreach name $names {
      lappend column_pins {*}[pins_of [dict get $by_macro $name]]
      lassign [[lindex [dict get $macro_terms $name] 0] getAvgXY] found pin_x pin_y
      lappend ys [expr {double($pin_y) / $dbu}]
    }
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    # Tap beside the nearest trunk pin that is early enough for the branch
    set best ""
    foreach trunk $trunks {
      foreach other [$trunk getITerms] {
        if {[[[$other getInst] getMaster] isBlock] || ![$other isInputSignal]} {
          continue
        }
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x / double($dbu) - $x) + abs($other_y / double($dbu) - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        if {[clock_arrival [lindex [pins_of [list $other]] 0]] > $target - $macro_branch_delay} {
          continue
        }
        set best $trunk
        set best_distance $distance
        set tap [list [expr {$other_x / double($dbu)}] [expr {$other_y / double($dbu)}]]
      }
    }
    if {$best eq ""} {
      error "cts.tcl: no trunk pin is early enough for the SRAM column at x $x um"
    }
    foreach name $names {
      foreach iterm [dict get $by_macro $name] {
        $iterm connect $best
      }
    }
    insert_buffer -buffer_cell $macro_column_buffer -load_pins $column_pins -location $tap \
      -buffer_name macro_clock_tap -net_name macro_clock_tap
    puts [format "cts: SRAM column at x %.1f um tapped from %s, %.1f um away" $x [$best getName] $best_distance]

    insert_buffer -buffer_cell $macro_column_buffer -load_pins $column_pins -location [list $x $y] \
      -buffer_name macro_clock_column -net_name macro_clock_column

    foreach name $names {
      set loads [dict get $by_macro $name]
      set macro_pin [lindex [pins_of [dict get $macro_terms $name]] 0]
      lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
      set pin_location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
      set head [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [pins_of $loads] \
        -location $pin_location -buffer_name macro_clock_buffer -net_name macro_clock]

      # A clock gate driving the macro's 25 fF pin alone took over 80 ps and
      # slowed the pin's edge to about 160 ps, so a buffer after the gate
      # drives the pin.
      foreach load $loads iterm [dict get $macro_terms $name] {
        if {[$load getInst] eq [$iterm getInst]} {
          continue
        }
        lassign [$iterm getAvgXY] found macro_x macro_y
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [pins_of [list $iterm]] \
          -location [list [expr {double($macro_x) / $dbu}] [expr {double($macro_y) / $dbu}]] \
          -buffer_name macro_clock_pin -net_name macro_clock_pin
      }
      estimate_parasitics -placement
      set arrival [clock_arrival $macro_pin]

      # Delay buffers ahead of the macro's own until it reaches the target
      set added 0
      while {$arrival < $target - $macro_clock_step / 2} {
        set head [insert_buffer -buffer_cell $macro_clock_delay_buffer \
          -load_pins [get_pins -of_objects $head -filter "direction == input"] \
          -location $pin_location -buffer_name macro_clock_delay -net_name macro_clock_delay]
        estimate_parasitics -placement
        set arrival [clock_arrival $macro_pin]
        incr added
      }
      puts [format "cts: %s through %d delay buffers, clock at %.1f ps" $name $added $arrival]
      if {$arrival > $target + $macro_clock_step} {
        error [format "cts.tcl: %s clocked at %.1f ps, after its target of %.1f ps" $name $arrival $target]
      }
    }
  }
}

# Clock port buffer
# The tree's root stands near the centre of the registers, some 100 um east
# of the clk pin in lane 0's channel (flow/pins.tcl). A buffer beside the pin
# drives that wire, so that the pin sees one cell input, as every other port
# does (flow/scan_stitch.tcl), and a timing model holds the wire in its arcs
# instead of lumping it into the pin's load (run 030).
set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set clk_box [$clk_term getBBox]
set clock_port_inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clock_port_buffer]
$clock_port_inst setLocation [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}] [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
$clock_port_inst setPlacementStatus PLACED
place_beside_pin $clock_port_inst $clk_term
set clock_tree_net [odb::dbNet_create $block clk_tree]
$clock_tree_net setSigType CLOCK
if {[$clk_net getNonDefaultRule] ne "NULL"} {
  $clock_tree_net setNonDefaultRule [$clk_net getNonDefaultRule]
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_tree_net
}
foreach iterm [$clock_port_inst getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $clk_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $clock_tree_net
  }
}
global_connect

# Top of the tree
# The tree builder roots the tree near the registers' centre as if the clock
# arrived there. It starts with a root buffer of the port buffer's own cell,
# and in one build of revision B also with a buffer that branched at the
# centre and sent the clock back west to branches that the trunk had already
# passed. With the pin this close, such buffers only repeat the port buffer's
# drive. Each buffer that the trunk drives alone is therefore removed, as
# long as the trunk then reaches its farthest load within
# clock_trunk_max_length. At this stage that took 14 to 15 ps off the
# insertion delay where the root buffer alone went, and 42 ps where the
# branching buffer went too. Wire repair is left off the trunk, because it
# put a BUFx6f in front of the far branch alone and skewed the tree by 61 ps.
proc trunk_reach {net x y} {
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $reach
}

lassign [[$clock_port_inst findITerm Y] getAvgXY] found port_x port_y
set removed {}
while {1} {
  set loads {}
  foreach iterm [$clock_tree_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
    break
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL" || [trunk_reach $output_net $port_x $port_y] > $clock_trunk_max_length * $dbu} {
    break
  }
  lappend removed "[$inst getName] ([[$inst getMaster] getName])"
  remove_buffers [get_cells [$inst getName]]
  set clock_tree_net [$block findNet clk_tree]
  if {$clock_tree_net eq "NULL"} {
    error "cts.tcl: the clock trunk lost its net clk_tree"
  }
}
estimate_parasitics -placement
set branches 0
foreach iterm [$clock_tree_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr branches
  }
}
puts [format "cts: clock port buffer %s at the clk pin drives %d branches, the farthest %.1f um away; removed %s" \
  $clock_port_buffer $branches [expr {double([trunk_reach $clock_tree_net $port_x $port_y]) / $dbu}] \
  [expr {[llength $removed] ? [join $removed ", "] : "none"}]]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/parowan_dme.sdc
estimate_parasitics -placement
report_clock_latency
puts "cts: before repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repair, setup at the slow corner and hold at the fast one
repair_timing -setup -skip_pin_swap
repair_with_fast_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: after repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
