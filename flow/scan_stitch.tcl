# Scan chains stitched by location, the scan_en buffer tree and input port buffers

source flow/settings.tcl
source flow/libraries.tcl
source flow/pin_buffers.tcl
read_db $::env(STAGE_DIR)/spares.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance along a Hilbert curve of 2^order cells a side
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc new_buffer {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Synthesis ties the scan outputs low, directly or through a buffer. A net
# left with only its driver goes, with the buffer and the tie behind it.
proc remove_tie_driver {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set input [lindex [buffer_pins $driver] 0]
    set below [$input getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    if {$below ne "NULL"} {
      remove_tie_driver $below
    }
  }
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

# Scan flops in curve order
# The die is mapped onto the curve, and each clock domain (the net at the
# flops' clock pins) stays together place by place, ordered by the place's
# centre, so that a chain crosses between gated branches of the tree as
# seldom as it can.
set die [$block getDieArea]
set curve_order 10
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $curve_order) + 1}]
proc curve_key {x y} {
  upvar die die cell_size cell_size curve_order curve_order
  hilbert_index [expr {int(($x - [$die xMin]) / $cell_size)}] [expr {int(($y - [$die yMin]) / $cell_size)}] $curve_order
}

set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set domain [[[$inst findITerm CLK] getNet] getName]
  lassign [centre_of $inst] x y
  dict lappend domains $domain [list [curve_key $x $y] $x $y $inst]
  incr flop_count
}
if {$flop_count < $scan_chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops for $scan_chain_count chains"
}

# Places of a domain
# A domain can stand in two places far apart, such as a lane's context
# registers, most of them by the dispatch and a few in the lane's strip. It is
# cut wherever two of its flops in curve order lie more than 50 um apart, and
# each place is ordered by its own centre, so that the chain does not cross the
# die and back for a few flops.
set place_gap [expr {50.0 * [$block getDefUnits]}]
set ordered {}
set place_count 0
dict for {domain members} $domains {
  set places {}
  set place {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member key x y
    if {[llength $place] && abs($x - $last_x) + abs($y - $last_y) > $place_gap} {
      lappend places $place
      set place {}
    }
    lappend place $member
    lassign [list $x $y] last_x last_y
  }
  lappend places $place
  foreach place $places {
    set sum_x 0
    set sum_y 0
    foreach member $place {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set place_key [curve_key [expr {$sum_x / [llength $place]}] [expr {$sum_y / [llength $place]}]]
    foreach member $place {
      lassign $member key x y inst
      lappend ordered [list $place_key $domain $place_count $key $inst]
    }
    incr place_count
  }
}
set ordered [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $ordered]]]]
puts "scan_stitch: $flop_count flops in [dict size $domains] clock domains, $place_count places"

# Chains
# Chains differ in length by one flop at most. SDFH has only QN, so each hop
# inverts; the shift check counts the inversions.
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]

  # Input buffer at the port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [port_net "scan_in\[$chain\]"]
  lassign [buffer_pins [new_buffer $scan_port_buffer scan_in_buffer_$chain [centre_of $scan_in]]] input output
  $input connect $in_net
  set previous [odb::dbNet_create $block scan_in_$chain]
  $output connect $previous

  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $ordered $index 4]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }

  # Output buffer at the port, in place of the tie that the netlist gave it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_tie_driver $old_net
  }
  lassign [buffer_pins [new_buffer $scan_port_buffer scan_out_buffer_$chain [centre_of $scan_out]]] input output
  $input connect $previous
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $output connect $out_net
  $scan_out connect $out_net
  puts "scan_stitch: chain $chain, [expr {$last - $first + 1}] flops"
}
puts "scan_stitch: $stitched flops in $scan_chain_count chains"

# scan_en tree
# Sinks are split in halves across the longer side of their box until a
# cluster fits one buffer, which stands at the cluster's centre. Each level
# repeats this on the buffers below it, and a buffer at the port drives the top.
proc split_clusters {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_clusters [lrange $sorted 0 $half-1] $fanout] [split_clusters [lrange $sorted $half end] $fanout]
}

# Buffers and inverter pairs that placement put on scan_en give way to the
# tree; every scan flop must see scan_en upright.
proc enable_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} {
        error "scan_stitch.tcl: [$inst getName] sees scan_en inverted"
      }
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lassign [buffer_pins $inst] input output
      set below [$output getNet]
      lappend sinks {*}[enable_sinks $below [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    } else {
      error "scan_stitch.tcl: scan_en reaches [$inst getName], which is no scan flop"
    }
  }
  return $sinks
}

set enable_net [port_net scan_en]
set sinks {}
foreach iterm [enable_sinks $enable_net] {
  lassign [centre_of [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
puts "scan_stitch: scan_en reaches [llength $sinks] scan flops"
set level 0
set buffers 0
set tree {}
while {$level == 0 || [llength $sinks] > $scan_enable_branch_fanout} {
  if {$level == 0} {
    set master $scan_enable_leaf_buffer
    set fanout $scan_enable_leaf_fanout
  } else {
    set master $scan_enable_branch_buffer
    set fanout $scan_enable_branch_fanout
  }
  set next {}
  set cluster_index 0
  foreach cluster [split_clusters $sinks $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
    set inst [new_buffer $master scan_enable_buffer_${level}_$cluster_index [list $x $y]]
    lappend tree $inst
    lassign [buffer_pins $inst] input output
    set net [odb::dbNet_create $block scan_enable_${level}_$cluster_index]
    $output connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $input connect $enable_net
    lappend next [list $input $x $y]
    incr cluster_index
    incr buffers
  }
  puts "scan_stitch: scan_en level $level, $cluster_index buffers of $master"
  set sinks $next
  incr level
}

# Root at the port
set root [new_buffer $scan_enable_branch_buffer scan_enable_root_buffer [centre_of [$block findBTerm scan_en]]]
lappend tree $root
lassign [buffer_pins $root] input output
set top_net [odb::dbNet_create $block scan_enable_top]
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $top_net
}
$output connect $top_net
$input connect $enable_net
# Repair leaves the tree as built.
foreach inst $tree {
  $inst setDoNotTouch 1
}
puts "scan_stitch: scan_en tree of [expr {$buffers + 1}] buffers, [llength $sinks] under the root"

# Port buffers
# Every signal port gets a buffer beside its pin, so that the pin sees one
# cell input (or drives only the pin's own stub) and every longer wire lies
# behind a cell inside the block. A timing model then holds those wires in
# its arcs instead of lumping them into the pin's load, which the top's
# driver would read without their resistance (run 030). The scan ports and
# scan_en already have theirs from above; clk gets its own once the tree
# stands (flow/cts.tcl). Repair may neither remove, resize nor bypass a port
# buffer, nor put cells on the net between it and its pin.
set pin_buffered {}
foreach inst [$block getInsts] {
  if {[regexp {^(scan_in_buffer_|scan_out_buffer_|scan_enable_root_buffer$)} [$inst getName]]} {
    lappend pin_buffered $inst
  }
}
foreach inst $pin_buffered {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      $net setDoNotTouch 1
    }
  }
}

# The port's net keeps its name, the pin and the buffer's pin on the pin's
# side; the cells on the other side move to a new net. New names carry no
# bus brackets, which a SPEF read under an instance path would misread.
proc buffer_at_pin {term master} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$term getName]]
  set port_net [$term getNet]
  set inst [new_buffer $master port_buffer_$name [centre_of $term]]
  lassign [buffer_pins $inst] input output
  set inner [odb::dbNet_create $block port_$name]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$term getIoType] eq "INPUT"} {
    $input connect $port_net
    $output connect $inner
  } else {
    $input connect $inner
    $output connect $port_net
  }
  $inst setDoNotTouch 1
  $port_net setDoNotTouch 1
  return $inst
}

set buffered {}
set pin_pairs {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getName] eq "clk"} {
    continue
  }
  if {[$net isDoNotTouch]} {
    continue
  }
  if {[$term getIoType] ni {INPUT OUTPUT}} {
    error "scan_stitch.tcl: port [$term getName] is neither input nor output"
  }
  lappend pin_pairs [list [buffer_at_pin $term $port_buffer] $term]
  lappend buffered [$term getName]
}
puts "scan_stitch: [llength $buffered] ports buffered at their pins, [llength $pin_buffered] scan buffers kept at theirs"

# The west edge's buffers take the row beside their pin.
foreach inst $pin_buffered {
  if {[regexp {^scan_(in|out)_buffer_([0-9]+)$} [$inst getName] -> kind chain]} {
    lappend pin_pairs [list $inst [$block findBTerm "scan_$kind\[$chain\]"]]
  } else {
    lappend pin_pairs [list $inst [$block findBTerm scan_en]]
  }
}
set beside 0
foreach pair $pin_pairs {
  incr beside [place_beside_pin {*}$pair]
}
puts "scan_stitch: $beside buffers placed beside their west pins"

global_connect

write_db $::env(STAGE_DIR)/scan_stitch.odb
write_def $::env(STAGE_DIR)/scan_stitch.def
