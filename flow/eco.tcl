# Timing ECO on the routed database, on extracted parasitics (openroad -exit flow/eco.tcl)
# Both modes' setup, hold and slew are judged on the sign-off extraction of the routed
# wires and repaired there; the changed nets lose their wires, get new global routes
# incrementally, and flow/eco_route.tcl routes them in detail.
# Why: the repair on the global routes met every scene (func setup 0.0 ps at SS, hold
# +15.0 ps), and the routed design read -51.1 ps setup at SS and -11.4 ps hold at FF
# at sign-off (run24); rerouting the whole design after the repair moved slack by 30 to
# 70 ps either way in trials on run24.
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl
source flow/ports.tcl

set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "$out/5_route.odb" : "$out/5_eco_[expr {$round - 1}].odb"}]
set spef $out/5_eco_${round}_in.spef
set threads $::env(NUM_CORES)
# Margins over the extracted slack (ps)
# run25's round read setup +10.1 ps at SS and hold +8.0 ps at FF after its repairs, and
# -27.2 and -11.2 ps on the extraction after routing.
set eco_setup_margin 20
set eco_hold_margin 10
# Clock-path slew at which a tree buffer is moved or upsized: in the first round the SDC's
# limit of 60 ps at every corner less 5 ps, later only the limit itself. In run25's trial
# of a second round, the 55 ps threshold moved two lane subtree buffers whose parents the
# first round had upsized (56 to 60 ps); its hold repair read +8.0 ps at FF, and the
# extraction after routing -7.9 ps.
set eco_clock_slew [expr {$round == 1 ? 55 : 60}]
# The scenes: both modes at SS, TT and FF. Sign-off times TT too, and run25 missed shift
# hold there (-3.1 ps on desc_data[90]), where the flow's SS and FF scenes passed.
set eco_corners {SS TT FF}

# Extraction in its own session (flow/extract.tcl)
exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr

read_db $input
read_both_modes $eco_corners
set_thread_count $threads
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Every scene reads the one extraction, as sign-off reads it at each corner
foreach scene $::modes_scenes {
  read_spef -corner $scene $spef
}
set report $out/5_eco_${round}_scenes.txt
set scenes [open $report w]
report_scenes "routed, extracted" $scenes
puts [exec cat $report]
report_check_types -max_slew -max_capacitance -violators

# A later round only where the last one left more than the threshold swaps can take
# The swaps after the routed rounds change no wire and gained 12 to 34 ps of setup at SS
# on run25's and run26's extractions, but they add no hold delay to a path of R cells.
set eco_skip_setup -15.0
set eco_skip_hold 0.0
file delete $out/5_eco_${round}_skipped
if {$round > 1} {
  set needed {}
  foreach name $::modes_scenes {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < $eco_skip_setup} { lappend needed "$name setup $setup" }
    if {$hold < $eco_skip_hold} { lappend needed "$name hold $hold" }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$electrical > 0} { lappend needed "$electrical slew and capacitance violations" }
  if {[llength $needed] == 0} {
    puts "eco round $round: not needed, every scene within the threshold swaps' reach"
    set skipped [open $out/5_eco_${round}_skipped w]
    puts $skipped "round $round skipped on [file tail $input]: setup over $eco_skip_setup ps and hold over $eco_skip_hold ps in every scene"
    close $skipped
    close $scenes
    exit 0
  }
  puts "eco round $round: needed for [join $needed {, }]"
}

# What each instance and net was before the repairs
proc eco_snapshot {block} {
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
lassign [eco_snapshot $block] instances_before nets_before

# Repairs on the extracted wires
# The nets that a repair changes lose their extracted parasitics. With no estimate named,
# the resizer judged them without wire (EST-0027), and the trial's round on run24 read
# setup +10.1 ps at SS after its repairs and -24.0 ps on the extraction after routing (a
# clone 35 um from its driver). With placement named as the source, the extracted nets
# keep their parasitics and the changed ones get placement estimates. The margins cover
# the rest.
est::set_parasitics_src placement
global_route -start_incremental

# Clock tree buffers whose inputs are over the clock-path slew limit
# The tree builder left some lane subtree buffers at a corner of the buffers that they
# drive: clkbuf_2_0_0 of lane 0 stood 25 um west and 24 um north of its six loads'
# centre, and their inputs read 90.7 ps of slew at SS (run24, limit 60 ps). Each tree
# buffer that drives a pin over the limit less the margin moves to its loads' centre if it
# stands more than 10 um from it, and is upsized one step otherwise; the buffer or clock
# gate that feeds a moved one is upsized one step, since its wire gets longer. A buffer fed
# by anything else stays put. In run30 the first buffers of two lane trees moved 17 and
# 23 um away from their ICGx1 clock gates, whose inputs then read 72.7 and 81.7 ps at SS.
# This comes before the timing repairs, which judge the changed clock nets on placement
# estimates.
set clock_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
proc eco_upsize {inst {sizes {}}} {
  global clock_sizes
  if {![llength $sizes]} { set sizes $clock_sizes }
  set size [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $sizes] - 1} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
  return 1
}
set tree_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical clkbuf*] -filter "direction == input"]
set drivers [dict create]
foreach pin [concat $tree_pins [get_pins -hierarchical {*/CLK */clk}]] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
}
set clock_moved 0
set clock_upsized 0
dict for {name pin} $drivers {
  set inst [eco_find_inst $block $name]
  if {$inst ne "NULL" && [eco_upsize $inst $gate_sizes]} {
    incr clock_upsized
    puts "eco clock: $name upsized ($pin)"
    continue
  }
  if {$inst eq "NULL" || ![string match clkbuf* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} {
    puts "eco clock: $pin over the limit, driven by $name, which is not a register tree buffer; left"
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    if {!$found} { lassign [[$load getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  set parent [[[$inst findITerm A] getNet] getFirstOutput]
  set parent_sizes {}
  if {$parent ne "NULL" && [string match clkbuf* [[$parent getInst] getName]]} {
    set parent_sizes $clock_sizes
  } elseif {$parent ne "NULL" && [lsearch -exact $gate_sizes [[[$parent getInst] getMaster] getName]] >= 0} {
    set parent_sizes $gate_sizes
  }
  if {$distance > 10000 && [llength $parent_sizes]} {
    $inst setLocation $centre_x $centre_y
    incr clock_moved
    incr clock_upsized [eco_upsize [$parent getInst] $parent_sizes]
    puts [format "eco clock: %s moved %.1f um to its %d loads' centre (%s)" $name [expr {$distance / 1000.0}] [llength $xs] $pin]
  } else {
    incr clock_upsized [eco_upsize $inst]
    puts "eco clock: $name upsized ($pin)"
  }
}
puts "eco clock: $clock_moved tree buffers moved, $clock_upsized upsized"
report_scenes "clock moves" $scenes

proc repair_design_free {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_design_free
report_scenes "repair_design" $scenes
# Buffer removal and rebuffering build their trees from the routed wires here, and the
# first stopped the session with GRT-0703 (no route segment at a pin) in the first
# attempt of run25; without a placement source they had failed on every net (RSZ-0075).
# Sizing, threshold swaps and pin swaps remain. No cloning either: a clone is placed away
# from its driver and judged on a placement estimate, and run26's worst routed path after
# round 1 ran through one (clone20978, 152.9 ps in one stage).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns -max_passes $repair_passes \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
report_scenes "setup" $scenes
repair_timing -hold -hold_margin $eco_hold_margin
report_scenes "hold" $scenes
buffer_bare_ports 1
# In run25's trial of a second round this repair stopped with RSZ-0074 (no tree from the
# global routes for a net of the flow's own repair that a hold buffer had joined). The
# slew and capacitance that it leaves are in the round's report and the next round's
# first repair.
if {[catch repair_design_free error]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "eco: WARNING: the final repair_design stopped: $error"
}
report_scenes "final repairs" $scenes
report_check_types -max_slew -max_capacitance -violators


# Only new and changed cells move: the others are locked around legalization
# A threshold swap (the same cell in another of the kit's L, R and SL libraries) keeps its
# place: the three libraries' cells differ only in their implant layer, so the pins are the
# same. In run25's round, such a swap was legalized 1.2 um away. Its nets are routed again
# all the same: the global router's incremental end removes the wires of every net that a
# change marked (a trial on run25's databases), and the swaps are made inside that window.
proc eco_footprint {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }
lassign [eco_snapshot $block] instances_after nets_after
set changed {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set keep 0
  if {[dict exists $instances_before $name]} {
    lassign [dict get $instances_before $name] master location orient
    lassign [dict get $instances_after $name] new_master new_location new_orient
    if {$location eq $new_location && $orient eq $new_orient
        && [eco_footprint $master] eq [eco_footprint $new_master]} {
      set keep 1
      if {$master ne $new_master} { incr swapped }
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
puts "eco: [llength $changed] new or changed cells, $swapped threshold swaps kept in place, [llength $locked] locked"
# A site of room on each side of every new or changed cell
# In the first round of run25's second attempt, detailed routing stopped with DRT-1231 (no
# access point) on the scan enable pin of an unchanged flop that a new hold buffer abutted.
set padded [get_cells -quiet [lmap inst $changed { $inst getName }]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement -max_displacement {1500 200}
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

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
puts "eco: [dict size $touched] nets changed, $destroyed wires removed, [expr {[dict size $touched] - $destroyed}] without a wire"
global_route -end_incremental -verbose
close $scenes
puts [exec cat $report]
write_db $out/5_eco_${round}_repaired.odb
