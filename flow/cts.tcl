# Clock trees, timing repair with propagated clocks at SS and FF, detailed placement (openroad -exit flow/cts.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/corners.tcl

read_db $out/3_place.odb
define_corners SS FF
read_corner_views SS
read_corner_views FF
read_sdc sdc/func.sdc
set_thread_count $::env(NUM_CORES)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Clock muxes beside their functional clock pins
# Each tree starts at its mux, so the port net up to it is a bare wire, which reached
# 145 ps of slew at SS where placement left the core mux away from core_clk.
set block [ord::get_db_block]
proc pin_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_area [$block getCoreArea]
foreach {mux port} {u_core_clock_mux core_clk u_apb_clock_mux pclk} {
  lassign [pin_centre $port] x y
  set x [expr {min(max($x, [$core_area xMin] + 2000), [$core_area xMax] - 2000)}]
  set y [expr {min(max($y, [$core_area yMin] + 2000), [$core_area yMax] - 2000)}]
  foreach part {u_mux u_select_inv} {
    [$block findInst $mux.$part] setLocation $x $y
  }
}
# Legal now and held there, because clock_tree_synthesis moves a tree's root driver
# towards its sinks (about 45 um for each mux, run16).
detailed_placement
foreach mux {u_core_clock_mux u_apb_clock_mux} {
  foreach part {u_mux u_select_inv} {
    [$block findInst $mux.$part] setPlacementStatus FIRM
  }
}

# SRAM clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers, so they are taken off and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Core and APB trees
# Small sink clusters keep every register clock pin under the 60 ps clock slew at TT;
# the default clusters left 33 flops behind the lane clock gates at up to 84 ps.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# scan_clk repeaters
# scan_clk enters on the west edge and feeds both muxes. The path to the core mux gets a
# repeater every 50 um or so, and the path to the APB mux as many buffers beside its
# mux, so both trees see scan_clk at about the same time in shift.
proc insert_chain {load_pin count from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {($x0 + ($x1 - $x0) * $fraction) / 1000.0}]
    set y [expr {($y0 + ($y1 - $y0) * $fraction) / 1000.0}]
    lassign [split $load_pin /] inst_name pin_name
    set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
    insert_buffer -net [$net getName] -load_pins [list $load_pin] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list $x $y] -buffer_name ${name}_$index
  }
}
set scan_pin [pin_centre scan_clk]
lassign [[$block findInst u_core_clock_mux.u_mux] getLocation] core_x core_y
lassign [[$block findInst u_apb_clock_mux.u_mux] getLocation] apb_x apb_y
set scan_repeaters [expr {max(1, int(ceil((abs($core_x - [lindex $scan_pin 0]) + abs($core_y - [lindex $scan_pin 1])) / 50000.0)))}]
insert_chain u_core_clock_mux.u_mux/A1 $scan_repeaters $scan_pin [list $core_x $core_y] scan_clk_core
insert_chain u_apb_clock_mux.u_mux/A1 $scan_repeaters [list $apb_x [lindex $scan_pin 1]] [list $apb_x $apb_y] scan_clk_apb
puts "scan_clk repeaters: $scan_repeaters on each path"

# A strong buffer at each clock mux's output
# The mux is an AO22x2 at the north edge, and the builder hung the register tree's root
# buffer 90 um south of it: 71.7 ps at the mux output and 80.6 ps at the root's input
# at TT (run23). A BUFx16f beside the mux drives that wire instead.
foreach mux {u_core_clock_mux u_apb_clock_mux} {
  set mux_inst [$block findInst $mux.u_mux]
  lassign [$mux_inst getLocation] x y
  insert_buffer -net [[[$mux_inst findITerm Y] getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_R \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_mux_${mux}_
}

# SRAM clock pins, each on a buffer of its own beside the macro
# The buffer hangs on the input net of the nearest ungated leaf buffer, so the SRAM is
# clocked at about the registers' latency. Hung straight on a leaf, the FAR macros sat
# 40 um from it and their clock pins were over the slew limit.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach pin [$net getITerms] {
    if {[string match *DFF* [[[$pin getInst] getMaster] getName]] || [string match SDF* [[[$pin getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  if {[tree_root $net] ne "u_core_clock_mux.u_mux"} continue
  lappend leaves $inst
}
puts "core leaf buffers: [llength $leaves]"

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  set macro [[$pin getInst] getName]
  set name clkbuf_sram_[string map {. _} $macro]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "$macro on $name, fed beside [$best getName] ([expr {$best_distance / 1000.0}] um)"
}

# Leaf buffers beside their registers
# Under the lane clock gates the builder left some leaf buffers 50 to 64 um from every
# register that they drive (clkbuf_4_9_0 of lane 0: 16 registers 58 um west of it,
# 127.8 ps of clock slew at TT in run23). A buffer that drives no other buffer and
# stands more than 15 um from its loads' centre moves to that centre; the wire from its
# parent, which drives only buffers, gets longer instead.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    if {[string match BUF* [[$load getMaster] getName]]} { set leaf 0; break }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] == 0} continue
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= 15000} continue
  $inst setLocation $centre_x $centre_y
  incr moved_leaves
}
puts "clock leaf buffers moved to their loads: $moved_leaves"

# Long clock nets split
# Under the lane clock gates the builder left leaf nets of about ten registers spread
# over 50 to 80 um, up to 106 ps of slew at TT (run16), and moving the leaf buffers to
# their registers spread their parents' loads in turn (clkbuf_2_2_0 of lane 1 drove six
# buffers over 94 um, 65.6 ps at SS in run26). Any clock buffer whose loads span more
# than 40 um keeps the lower half along the long side, at its centre, and a copy fed
# from the same net drives the upper half from its centre, so both halves keep the
# net's latency.
proc load_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
  return [list $x $y]
}
set split_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] < 4} continue
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= 40000} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set ranked [lsort -integer -index $axis $loads]
  set half [expr {[llength $ranked] / 2}]
  set near [lrange $ranked 0 [expr {$half - 1}]]
  set far [lrange $ranked $half end]
  $inst setLocation {*}[load_centre $near]
  set sibling [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_nets]
  $sibling setLocation {*}[load_centre $far]
  $sibling setPlacementStatus PLACED
  set sibling_net [odb::dbNet_create $block clknet_split_$split_nets]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect [[$inst findITerm A] getNet]
  [$sibling findITerm Y] connect $sibling_net
  foreach load $far {
    set pin [lindex $load 0]
    $pin disconnect
    $pin connect $sibling_net
  }
  incr split_nets
}
puts "long clock nets split: $split_nets"

# Tree buffers beside the buffers that they drive
# With the leaves moved and split, some subtree buffers stood 50 um from every buffer
# that they drive (clkbuf_2_0_0 of lane 2 in a trial on run24's placement, 81 ps at its
# loads' inputs at SS). Each buffer that drives only buffers moves to their centre when
# it stands more than 15 um from it, in two passes so that a parent follows its moved
# children; the longer wire from its own parent is left to the upsizing below. The
# buffers beside the clock muxes stay there, and so does the first buffer under a clock
# gate or mux, which has no buffer to upsize behind it (the root of lane 1's gated tree
# read 80.2 ps at its input in the trial when moved).
set centred 0
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [regexp {^clkbuf_(sram|mux)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set buffers_only 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {![string match BUF* [[$load getMaster] getName]]} { set buffers_only 0; break }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$buffers_only || [llength $xs] == 0} continue
    set parent [[[$inst findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf* [[$parent getInst] getName]]
        || [string match clkbuf_mux* [[$parent getInst] getName]]} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= 15000} continue
    $inst setLocation $centre_x $centre_y
    incr centred
  }
}
puts "tree buffers moved to the buffers that they drive: $centred"

# Legal positions for the clock buffers
estimate_parasitics -placement
detailed_placement
global_connect

# APB tree delayed to the core tree's latency
# Both trees carry scan_clk in shift, and the short APB tree reached its registers about
# 280 ps before the core tree, so every capture path between them missed hold. In func
# the clocks are asynchronous and the APB ports count from the tree's mean arrival, so
# the delay costs nothing there.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_latency [mean_clock_arrival core_clk SS]
set apb_latency [mean_clock_arrival pclk SS]
puts [format "mean arrival at SS before balancing: core_clk %.1f, pclk %.1f" $core_latency $apb_latency]
set apb_mux [$block findInst u_apb_clock_mux.u_mux]
lassign [$apb_mux getLocation] mux_x mux_y
set location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]]
set delay_buffers 0
while {$core_latency - $apb_latency > 10.0 && $delay_buffers < 60} {
  set root [[$apb_mux findITerm Y] getNet]
  insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
    -buffer_name apb_tree_delay_$delay_buffers
  incr delay_buffers
  estimate_parasitics -placement
  set apb_latency [mean_clock_arrival pclk SS]
}
puts [format "mean arrival at SS after %d delay buffers: core_clk %.1f, pclk %.1f" $delay_buffers $core_latency $apb_latency]
puts [format "mean arrival at FF: core_clk %.1f, pclk %.1f" [mean_clock_arrival core_clk FF] [mean_clock_arrival pclk FF]]
detailed_placement
global_connect

# Clock buffers upsized where the slew is high
# A few leaves of 8 to 16 sinks over 40 um still had 61 to 76 ps of clock slew at TT
# after routing (run20). Any clock buffer whose net reads over 45 ps at SS here moves up
# one size, in two rounds. The tree buffers' own inputs count too: with the leaf buffers
# moved to their registers, their parents' wires are longer.
set clock_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set upsized 0
foreach round {1 2} {
  estimate_parasitics -placement
  set drivers [dict create]
  set tree_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical clkbuf*] -filter "direction == input"]
  foreach pin [concat [get_pins -hierarchical {*/CLK */clk}] $tree_inputs] {
    if {[get_property $pin slew_max] <= 45.0} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    incr upsized
  }
}
puts "clock buffers upsized: $upsized"
detailed_placement
global_connect

# Clock nets left to the tree
# With the SDC's clock-path slew limit, repair_design put wire buffers into the finished
# tree, and APB registers on port paths ended up to 142 ps after the mean (run19).
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(clkbuf|clkload|apb_tree_delay|scan_clk_)} [$inst getName]] && ![string match ICG* $master]
      && ![string match *clock_mux.u_mux [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 1 }
  }
}
foreach port {core_clk pclk scan_clk} {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
write_db $out/4_1_tree.odb

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc sdc/func.sdc
estimate_parasitics -placement
set report $out/4_cts_tree.txt
puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1 > $report

# Slew and capacitance, setup at SS, then hold at FF
# repair_design last ran before the tree, and an AO21 on the res_ready path into the
# counters reached 838 ps of slew without it.
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
write_db $out/4_2_func.odb

# Func after its repair
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "func %s %s: worst slack %.1f, tns %.1f" $corner $side $worst $total]
  }
}
