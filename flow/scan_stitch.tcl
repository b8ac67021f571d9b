# Scan chains by location after global placement (sourced by flow/place.tcl, or SCAN_DB=placed.odb SCAN_OUT=folder openroad -exit -no_init flow/scan_stitch.tcl)
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  read_db $::env(SCAN_DB)
  set out $::env(SCAN_OUT)
}
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Driver and load pins
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  return $loads
}

proc is_repeater {master_name} {
  regexp {^(BUF|INV|HB|CKINV)} $master_name
}

# Clock tree of a clock net: back through buffers, inverters and clock gates to a
# clock mux, whose functional input (B1) names the tree
proc clock_tree {net} {
  global tree_of_net
  set start $net
  set visited {}
  while {1} {
    if {[info exists tree_of_net($net)]} {
      set tree $tree_of_net($net)
      break
    }
    lappend visited $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} { error "clock net [$start getName] has no driver" }
      set tree [[lindex $ports 0] getName]
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master_name]} {
      set net [[$inst findITerm B1] getNet]
    } else {
      error "clock net [$start getName] leads to [$inst getName] ($master_name)"
    }
  }
  foreach seen $visited { set tree_of_net($seen) $tree }
  return $tree
}

# Scan flops and their trees
set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASR* $master_name]} { lappend synchronizers [$inst getName] }
  if {![string match SDFH* $master_name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $x $y $tree]
}
set flop_count [llength $flops]
set trees [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "scan flops: $flop_count on trees $trees, synchronizer flops: [llength $synchronizers]"
foreach tree $trees {
  if {$tree ni {core_clk pclk}} { error "scan flops on an unexpected clock tree ($tree)" }
}

# Balanced lengths, chain 0 the northmost band
# The scan ports run north to south on the west edge, so band i starts and ends
# near scan_in[i] and scan_out[i].
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Snake order: the band's north half west to east, its south half back to the west
proc snake {members} {
  set by_y [lsort -real -decreasing -index 2 $members]
  set half [expr {([llength $by_y] + 1) / 2}]
  set north [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $north $south]
}

# APB tree as one segment behind the first flop of the chain whose band holds its median flop
# A lockup latch takes each of the two changes of tree. With the segment at the head,
# scan_in reached an APB flop through the core-timed port budget and missed the one-period
# bound between the clocks by 30.6 ps (run17).
set apb [snake [lsearch -all -inline -exact -index 3 $flops pclk]]
set core [lsort -real -decreasing -index 2 [lsearch -all -inline -exact -index 3 $flops core_clk]]
set apb_host -1
if {[llength $apb] > 0} {
  set apb_median [lindex [lsort -real -decreasing [lmap flop $apb {lindex $flop 2}]] [expr {[llength $apb] / 2}]]
  set above 0
  foreach flop $flops {
    if {[lindex $flop 2] > $apb_median} { incr above }
  }
  set apb_host [expr {min($chain_count - 1, $above * $chain_count / $flop_count)}]
}

set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $apb_host} {
    set length [expr {$length - [llength $apb]}]
  }
  set band [snake [lrange $core $first [expr {$first + $length - 1}]]]
  incr first $length
  if {$chain == $apb_host} {
    set band [concat [lrange $band 0 0] $apb [lrange $band 1 end]]
  }
  lappend chains $band
}

# Loose ends of the SI nets taken over
# After repair an SI may hang on a buffer of its own flop's output, which is removed
# once nothing else reads it.
proc prune {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_repeater $master_name] && ![string match TIE* $master_name]} return
    set input NULL
    if {[is_repeater $master_name]} { set input [[$inst findITerm A] getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc output_net {inst pin} {
  global block
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc distance {a b} {
  global micron
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($micron)}
}

proc port_location {port} {
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitching
set chain_file $out/scan_chains.txt
set description [open $chain_file w]
puts $description "# Scan chains written by flow/scan_stitch.tcl: chain, length, lockups, inversion, then one element a line"
set total_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous_tree ""
  set previous_flop ""
  set previous_point [port_location $scan_in]
  set lockups 0
  set wire 0.0
  set longest 0.0
  set elements {}
  foreach flop $members {
    lassign $flop inst x y tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # Lockup latch beside the launching flop, open while its clock is low
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      lappend elements "latch $name $previous_tree"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous_net
    if {$old_net ne "NULL"} { prune $old_net }
    lappend elements "flop [$inst getName] $tree"
    set hop [distance $previous_point [list $x $y]]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
    set previous_point [list $x $y]
    set previous_net [output_net $inst QN]
    set previous_tree $tree
    set previous_flop $inst
  }

  # scan_out takes the last flop's output net, in place of its tie-low buffer
  set port_net [$scan_out getNet]
  foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    $pin disconnect
    if {[is_repeater [[$inst getMaster] getName]]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      prune $input_net
    }
  }
  set last_name [$previous_flop getName]
  if {[lsearch -exact $synchronizers $last_name] >= 0 || [string match *_sync*.meta* $last_name]} {
    error "chain $chain ends on synchronizer flop $last_name"
  }
  if {[llength [$previous_net getBTerms]] > 0} {
    # The last flop already drives a port, so scan_out gets a buffer of its own.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$previous_flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    lappend elements "buffer scan_out_buffer_$chain"
  } else {
    foreach pin [$previous_net getITerms] {
      $pin disconnect
      $pin connect $port_net
    }
    odb::dbNet_destroy $previous_net
  }
  set hop [distance $previous_point [port_location $scan_out]]
  set wire [expr {$wire + $hop}]
  set longest [expr {max($longest, $hop)}]

  # Every SDFH inverts, so scan_out carries scan_in inverted when the length is odd.
  set length [llength $members]
  set inversion [expr {$length % 2}]
  set changes $lockups
  incr total_lockups $lockups
  puts $description "chain $chain length $length lockups $lockups inversion $inversion"
  foreach element $elements { puts $description $element }
  puts [format "chain %2d: %4d flops, %d lockups, %d clock changes, inversion %d, SI wire %.0f um, longest hop %.0f um, ends on %s" \
    $chain $length $lockups $changes $inversion $wire $longest $last_name]
}
close $description
puts "scan chains: $chain_count, $flop_count flops, $total_lockups lockup latches, written to $chain_file"

# Legal positions and netlist for the shift simulation
if {$standalone} {
  detailed_placement
  check_placement -verbose
  write_db $out/scan_stitched.odb
  write_verilog $out/scan_stitched.v
}
