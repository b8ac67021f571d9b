# Clock ECO on the routed database after the timing ECO (openroad -exit flow/eco_clock.tcl)
# ECO_CLOCK_STEP=repair: judges every clock network pin on the extraction of 5_eco.odb and
# mends those over the threshold; writes 5_eco_3_repaired.odb for flow/eco_route.tcl
# (ECO_ROUND=3), or 5_eco_3_skipped when no pin is over it.
# ECO_CLOCK_STEP=report: extraction and timing of the routed result (5_eco_3.odb);
# writes 5_eco_clock.odb, which the finish stage reads, and 5_eco_clock_timing.txt.
#
# Why a stage of its own: the timing ECO's clock step acts in round 1, on the routed
# extraction before that round's routing, and round 2 runs only where setup, hold or the
# Liberty slew and capacitance limits need it. OpenSTA's slew check does not count the
# SDC's clock-path limit (in run32, round 2's check listed no violator while three clock
# pins read 62 to 65 ps at SS on the same extraction), so the pins that round 1's routing
# left over 60 ps reached sign-off.
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl
source flow/ports.tcl

set step $::env(ECO_CLOCK_STEP)
set threads $::env(NUM_CORES)
set corners {SS TT FF}

# The SDC's clock-path limit (set_max_transition -clock_path 60 in sdc/func.sdc), ps
set clock_limit 60.0
# Pins over the limit less this margin are mended: routing the mended nets moves their
# slew by a few ps either way.
set clock_margin 5.0
set clock_threshold [expr {$clock_limit - $clock_margin}]
# A driver that stands farther than this from the pins over the threshold (Manhattan, um)
# drives them through a wire whose resistance sets the slew: in run32 the lane 1 tree's
# clkbuf_1_0_0, a BUFx16f after round 1's upsizing, gave 64.5 ps at a subtree buffer 112 um
# away. Such a wire gets a buffer at its middle; a nearer driver is upsized.
set clock_long_wire 40.0
set clock_buffer BUFx12_ASAP7_75t_R
# Timing repair after the clock change, on placement estimates for the changed nets: only
# paths that the change takes below these margins (ps) are repaired. Hold keeps the timing
# ECO's margin, since the routed result can read several ps below the estimate (flow/eco.tcl).
set clock_setup_margin 5
set clock_hold_margin 10

proc clock_extract {input spef} {
  global threads
  exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads [expr {min($threads, 8)}] flow/extract.tcl >@ stdout 2>@ stderr
}

proc clock_read {input spef} {
  global corners threads
  read_db $input
  read_both_modes $corners
  set_thread_count $threads
  foreach scene $::modes_scenes {
    read_spef -corner $scene $spef
  }
}

# Every pin on a clock network whose slew at any scene is over the given figure,
# as {name slew pin} triples, worst first
proc clock_pins_over {figure} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $figure} { lappend over [list [get_full_name $pin] $slew $pin] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc clock_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

if {$step eq "report"} {
  set input $out/5_eco_3.odb
  set spef $out/5_eco_clock_final.spef
  clock_extract $input $spef
  clock_read $input $spef
  set report $out/5_eco_clock_timing.txt
  set channel [open $report w]
  report_scenes "after the clock ECO" $channel
  set over [clock_pins_over $clock_limit]
  foreach entry $over {
    puts $channel [format "clock pin over %.0f ps: %-60s %6.1f" $clock_limit {*}[lrange $entry 0 1]]
  }
  puts $channel "clock pins over [format %.0f $clock_limit] ps in any scene: [llength $over]"
  close $channel
  report_checks -path_delay max -scenes func_SS -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes {func_FF shift_FF shift_TT} -group_path_count 10 -format end -digits 1 >> $report
  puts [exec cat $report]
  write_db $out/5_eco_clock.odb
  exit 0
}

if {$step ne "repair"} { error "eco clock: ECO_CLOCK_STEP is $step, not repair or report" }

set input $out/5_eco.odb
set spef $out/5_eco_3_in.spef
file delete $out/5_eco_3_skipped
clock_extract $input $spef
clock_read $input $spef
source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, and the changed clock nets are judged on
# estimates: in a trial on run32's database (SS only) that made the unchanged sibling of a
# mended branch read 72.6 ps and func hold -9.8 ps, from +29.2 ps on the extraction. The
# clock layers from M4 up are nearer M5's figure.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set report $out/5_eco_3_scenes.txt
set scenes [open $report w]
report_scenes "routed, extracted" $scenes
set over [clock_pins_over $clock_threshold]
foreach entry $over {
  puts [format "eco clock: %-60s %6.1f ps" {*}[lrange $entry 0 1]]
}
if {[llength $over] == 0} {
  puts "eco clock: no clock pin over $clock_threshold ps; nothing to mend"
  set skipped [open $out/5_eco_3_skipped w]
  puts $skipped "clock ECO skipped on [file tail $input]: no clock pin over $clock_threshold ps in any scene"
  close $skipped
  close $scenes
  exit 0
}

# What each instance and net was before the mends
proc clock_snapshot {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}
lassign [clock_snapshot $block] instances_before nets_before

est::set_parasitics_src placement
global_route -start_incremental

# The pins over the threshold, by the net that feeds them
# (pin objects, not names: the names hold brackets, which get_pins reads as a pattern)
set by_net [dict create]
set net_objects [dict create]
foreach entry $over {
  lassign $entry name slew pin
  set net [get_nets -of_objects $pin]
  dict lappend by_net [get_full_name $net] $pin
  dict set net_objects [get_full_name $net] $net
}

set clock_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
proc clock_upsize {inst} {
  global clock_sizes gate_sizes
  foreach sizes [list $clock_sizes $gate_sizes] {
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      return 1
    }
  }
  return 0
}

# A point inside the core and off every macro and its halo, on the segment from (x0 y0)
# towards (x1 y1), starting at its middle and stepping back towards (x0 y0)
set core [$block getCoreArea]
set macro_halo_dbu 2000
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_halo_dbu}] [expr {[$box yMin] - $macro_halo_dbu}] \
      [expr {[$box xMax] + $macro_halo_dbu}] [expr {[$box yMax] + $macro_halo_dbu}]]
  }
}
proc clock_free_point {x0 y0 x1 y1} {
  global core macro_boxes
  foreach fraction {0.5 0.45 0.4 0.35 0.3 0.25 0.2 0.15 0.1} {
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    set blocked 0
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set blocked 1; break }
    }
    if {!$blocked} { return [list $x $y $fraction] }
  }
  return {}
}

set inserted 0
set upsized 0
set left 0
dict for {net_name pin_objects} $by_net {
  set net [dict get $net_objects $net_name]
  set pins [lmap pin $pin_objects {get_full_name $pin}]
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    puts "eco clock: $net_name has no single cell driver; [llength $pins] pins left over the threshold"
    incr left [llength $pins]
    continue
  }
  set driver_name [get_full_name [get_cells -of_objects $driver_pin]]
  set driver [clock_find_inst $block $driver_name]
  set master [[$driver getMaster] getName]
  set tree [expr {[lsearch -exact [concat $clock_sizes $gate_sizes] $master] >= 0}]
  if {!$tree || [string match clkbuf_sram* [$driver getName]]} {
    puts "eco clock: $pins fed by $driver_name ($master), not a register tree buffer or clock gate; left"
    incr left [llength $pins]
    continue
  }
  set output [$driver findITerm [expr {[$driver findITerm Y] ne "NULL" ? "Y" : "GCLK"}]]
  lassign [$output getAvgXY] found driver_x driver_y
  if {!$found} { lassign [$driver getLocation] driver_x driver_y }
  # The pins over the threshold in groups, each within 20 um of its first pin
  set groups {}
  foreach pin $pin_objects {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= 20000} {
        lappend members [list $pin $iterm $x $y]
        lset groups $g [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list [list $pin $iterm $x $y]]] }
  }
  set near {}
  foreach group $groups {
    set members [lindex $group 2]
    set group_pins [lmap member $members {lindex $member 0}]
    set iterms [lmap member $members {lindex $member 1}]
    set names [lmap pin $group_pins {get_full_name $pin}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / 1000.0}]
    set point {}
    if {$distance > $clock_long_wire} {
      set point [clock_free_point $driver_x $driver_y $centre_x $centre_y]
    }
    if {![llength $point]} {
      lappend near [list $names $distance]
      continue
    }
    lassign $point x y fraction
    set name clkbuf_eco_$inserted
    # The tree builder marks its nets do-not-touch, which insert_buffer refuses (RSZ-3017)
    set old_net [[lindex $iterms 0] getNet]
    set touch [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    insert_buffer -buffer_cell $clock_buffer -load_pins $group_pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name clknet_eco_$inserted
    # The new net and buffer, found from a load pin: insert_buffer adds a number to the
    # names given, so they are renamed
    set made [[lindex $iterms 0] getNet]
    set buffer [[$made getFirstOutput] getInst]
    if {$made eq $old_net || ![string match ${name}* [$buffer getName]]} { error "eco clock: insert_buffer made no $name on $net_name" }
    $buffer rename $name
    $made rename clknet_eco_$inserted
    $old_net setDoNotTouch $touch
    $made setDoNotTouch $touch
    $made setSigType CLOCK
    if {[$old_net getNonDefaultRule] ne "NULL"} { $made setNonDefaultRule [$old_net getNonDefaultRule] }
    incr inserted
    puts [format "eco clock: %s (%s) on %s at %.0f%% of the %.1f um from %s to %d pins: %s" \
      $name $clock_buffer $net_name [expr {$fraction * 100}] $distance $driver_name [llength $names] $names]
  }
  # Pins near their driver: the driver one size up, once
  if {[llength $near]} {
    set names [concat {*}[lmap entry $near {lindex $entry 0}]]
    if {[clock_upsize $driver]} {
      incr upsized
      puts "eco clock: $driver_name upsized to [[$driver getMaster] getName] for $names"
    } else {
      puts "eco clock: $names: $driver_name ($master) is at its largest size and no wire is longer than $clock_long_wire um; left"
      incr left [llength $names]
    }
  }
}
puts "eco clock: $inserted buffers inserted, $upsized drivers upsized, $left pins left"
report_scenes "clock mends" $scenes
set estimated [clock_pins_over $clock_threshold]
puts "eco clock: [llength $estimated] pins over $clock_threshold ps on placement estimates for the changed nets"
foreach entry $estimated { puts [format "eco clock:   %-60s %6.1f ps" {*}[lrange $entry 0 1]] }

# Only paths that the change takes below the margins are repaired
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns $repair_tns -max_passes $repair_passes \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
report_scenes "setup" $scenes
repair_timing -hold -hold_margin $clock_hold_margin
report_scenes "hold" $scenes

# Only new and changed cells move, as in the timing ECO (flow/eco.tcl)
proc clock_footprint {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }
lassign [clock_snapshot $block] instances_after nets_after
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set keep 0
  if {[dict exists $instances_before $name]} {
    lassign [dict get $instances_before $name] master location orient
    lassign [dict get $instances_after $name] new_master new_location new_orient
    if {$location eq $new_location && $orient eq $new_orient
        && [clock_footprint $master] eq [clock_footprint $new_master]} {
      set keep 1
    }
  }
  if {$keep} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco clock: [llength $changed] new or changed cells, [llength $locked] locked"
set padded [get_cells -quiet [lmap inst $changed { $inst getName }]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement -max_displacement {1500 200}
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts [format "eco clock: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Nets whose pins changed, and every net of a new, resized or moved cell, lose their wires
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "eco clock: [dict size $touched] nets changed, $destroyed wires removed"
global_route -end_incremental -verbose
close $scenes
puts [exec cat $report]
write_db $out/5_eco_3_repaired.odb
