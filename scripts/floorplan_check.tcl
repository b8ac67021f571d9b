# Floorplan, scan and layout targets on the placed or routed design and the flow's settings (openroad -exit -no_init scripts/floorplan_check.tcl)
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) :
  [info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set failures 0

proc check {name ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc layer_number {name} {
  return [expr {[regexp {^M([0-9])$} $name -> number] ? $number : 99}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}]
}

proc box_um {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Flow settings
check settings/utilization [expr {$utilization == 0.54}] "target $utilization"
check settings/aspect [expr {$aspect_ratio == 2.0}] "width over height $aspect_ratio"
check settings/channel [expr {$channel_minimum >= 10.0 && $channel_maximum <= 12.5}] "$channel_minimum to $channel_maximum um"
check settings/sensor_halo [expr {$sensor_halo >= 4.0}] "$sensor_halo um"
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] bottom top
  if {[layer_number $bottom] < 1 || [layer_number $top] > 7} {
    set layers_ok 0
  }
}
check settings/routing_layers $layers_ok "signal $signal_layers, clock $clock_layers"

# Utilization at the floorplan
# The outline holds the first synthesized netlist's cells at 54%, with taps and macros,
# and this netlist's cells within the placement density.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set used 0.0
set fixed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set used [expr {$used + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed [expr {$fixed + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set sizing_utilization [expr {100.0 * ($sizing_cell_area + $fixed) / $core_area}]
check floorplan/utilization [expr {abs($sizing_utilization - 54.0) <= 1.0}] \
  [format "%.2f%% of %.0f um2 with the first netlist's %.1f um2 of cells" $sizing_utilization $core_area $sizing_cell_area]
set floorplan_utilization [expr {100.0 * $used / $core_area}]
check floorplan/fill [expr {$floorplan_utilization < 100.0 * $place_density}] \
  [format "%.2f%% with this netlist, placement density %.2f" $floorplan_utilization $place_density]
odb::dbDatabase_destroy $floorplan

# Placed or routed design
if {![file exists $layout_db]} {
  puts "floorplan check: $layout_db is missing"
  exit 1
}
read_db $layout_db
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
check outline/aspect [expr {$ratio >= 1.8 && $ratio <= 2.3}] \
  [format "core %.1f x %.1f um, %.2f:1, long side north" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $ratio]

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [lindex [box_um [$inst getBBox]] 0] $inst]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

set standard_cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend standard_cells [box_um [$inst getBBox]]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
check placement/placed [expr {$unplaced == 0}] "$unplaced of [llength $standard_cells] cells unplaced"
set blockages [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]

# Macro rows: facing pairs, the left one mirrored, channels free of cells
proc check_row {label macros edge expected_groups} {
  set names [lmap inst $macros {$inst getName}]
  set ok [expr {[llength $macros] % 2 == 0}]
  set channels {}
  foreach {left right} $macros {
    lassign [box_um [$left getBBox]] lx1 ly1 lx2 ly2
    lassign [box_um [$right getBBox]] rx1 ry1 rx2 ry2
    set width [expr {$rx1 - $lx2}]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || $width < 10.0 || $width > 12.5} {
      set ok 0
    }
    if {($edge eq "south" && abs($ly1 - $::core_ly) > 0.1) || ($edge eq "north" && abs($ly2 - $::core_uy) > 0.1)} {
      set ok 0
    }
    lappend channels [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
  }
  check macros/$label $ok "[llength $macros] macros at the $edge edge, pairs MY then R0, channels 10 to 12.5 um"

  set order_ok [expr {[llength $names] == [tcl::mathop::+ {*}[lmap {pattern count} $expected_groups {set count}]]}]
  set position 0
  foreach {pattern count} $expected_groups {
    foreach name [lrange $names $position [expr {$position + $count - 1}]] {
      if {![string match $pattern $name]} {
        set order_ok 0
      }
    }
    incr position $count
  }
  check macros/${label}_order $order_ok [join $names " "]

  set occupied 0
  set covered 1
  foreach channel $channels {
    foreach cell $::standard_cells {
      if {[overlaps $cell $channel]} {
        incr occupied
      }
    }
    lassign $channel cx1 cy1 cx2 cy2
    set found 0
    foreach blockage $::blockages {
      lassign $blockage bx1 by1 bx2 by2
      if {$bx1 <= $cx1 + 0.01 && $by1 <= $cy1 + 0.01 && $bx2 >= $cx2 - 0.01 && $by2 >= $cy2 - 0.01} {
        set found 1
      }
    }
    set covered [expr {$covered && $found}]
  }
  check keepout/${label}_channels [expr {$occupied == 0 && $covered}] \
    "$occupied cells in [llength $channels] channels, placement blockage over each: [expr {$covered ? "yes" : "no"}]"
}

set south [instances_of fakeram_256x128]
set far [instances_of fakeram_256x64]

# Every block inside the die, on the manufacturing grid, overlapping no other
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach inst $blocks {
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set inside [expr {$x1 >= $die_lx && $y1 >= $die_ly && $x2 <= $die_ux && $y2 <= $die_uy}]
  set on_grid [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$placed} {
    lappend illegal [$inst getName]
  }
  foreach other $blocks {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      lappend illegal [$inst getName]
    }
  }
}
check macros/legal [expr {[llength $illegal] == 0}] "[llength $blocks] blocks, illegal: [lsort -unique $illegal]"

# Every supply pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check supply/connected [expr {$unconnected == 0}] "$unconnected supply pins without a net"
check_row south $south south {u_key* 4 u_ses* 4 u_pdr* 8}
check_row far $far north {u_far* 4}
set rule_banks [lmap inst $south {expr {[string match u_pdr* [$inst getName]] ? $inst : [continue]}}]
set rule_west [lindex [box_um [[lindex $rule_banks 0] getBBox]] 0]
set rule_east [lindex [box_um [[lindex $rule_banks end] getBBox]] 2]
set far_west [lindex [box_um [[lindex $far 0] getBBox]] 0]
set far_east [lindex [box_um [[lindex $far end] getBBox]] 2]
set far_south [lindex [box_um [[lindex $far 0] getBBox]] 1]
set south_top [lindex [box_um [[lindex $south 0] getBBox]] 3]
check macros/far_over_lanes [expr {$far_west >= $rule_west && $far_east <= $rule_east}] \
  [format "FAR row %.1f to %.1f um, rule banks %.1f to %.1f um" $far_west $far_east $rule_west $rule_east]

# Sensor: among the lanes, its halo free of cells, M1 to M5 free over it
set sensor [lindex [instances_of thermal_droop_sensor] 0]
lassign [box_um [$sensor getBBox]] sx1 sy1 sx2 sy2
check sensor/place [expr {$sx1 >= $rule_west && $sx2 <= $rule_east && $sy1 > $south_top && $sy2 < $far_south}] \
  [format "(%.1f %.1f) to (%.1f %.1f) um, over the rule banks" $sx1 $sy1 $sx2 $sy2]
set halo [list [expr {$sx1 - 4.0}] [expr {$sy1 - 4.0}] [expr {$sx2 + 4.0}] [expr {$sy2 + 4.0}]]
set intruders 0
foreach cell $standard_cells {
  if {[overlaps $cell $halo]} {
    incr intruders
  }
}
check keepout/sensor_halo [expr {$intruders == 0}] "$intruders cells within 4 um"

set sensor_master [$sensor getMaster]
set blocked {}
foreach obstruction [$sensor_master getObstructions] {
  if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
      [$obstruction xMax] >= [$sensor_master getWidth] && [$obstruction yMax] >= [$sensor_master getHeight]} {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
}
check sensor/obstructions [expr {[lsort -unique $blocked] eq {M1 M2 M3 M4 M5}}] "whole area blocked on [lsort -unique $blocked]"
set shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set low [layer_number [[$via getBottomLayer] getName]]
      } else {
        set low [layer_number [[$box getTechLayer] getName]]
      }
      if {$low <= 5 && [overlaps [box_um $box] [list $sx1 $sy1 $sx2 $sy2]]} {
        incr shapes
      }
    }
  }
}
check sensor/metal_free [expr {$shapes == 0}] "$shapes supply shapes on M1 to M5 over the sensor"

# Pins: sides, layers and the north edge order
set groups {
  n4 {n4_*} north {M5 M7}
  descriptors {desc_*} north {M5 M7}
  clock {core_clk} north {M7}
  results {res_*} north {M5 M7}
  apb {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq} west {M4 M6}
  reset {core_rst_n} west {M4 M6}
  test {scan_clk test_mode scan_en scan_in* scan_out*} west {M4 M6}
}
set expected [dict create]
foreach {label patterns edge layers} $groups {
  dict set expected $label [list $edge $layers]
}
set span [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] px1 py1 px2 py2
  set side [expr {$py2 >= $die_uy - 0.01 ? "north" : $px1 <= $die_lx + 0.01 ? "west" : $py1 <= $die_ly + 0.01 ? "south" : "east"}]
  set layer [[$box getTechLayer] getName]
  set group ""
  foreach {label patterns edge layers} $groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $label
      }
    }
  }
  if {$group eq ""} {
    check pins/$name 0 "belongs to no interface"
    continue
  }
  lassign [dict get $expected $group] edge layers
  if {$side ne $edge || $layer ni $layers} {
    check pins/$name 0 "on the $side edge on $layer, wanted $edge on $layers"
  }
  set x [expr {($px1 + $px2) / 2}]
  if {![dict exists $span $group]} {
    dict set span $group [list $x $x {} 0]
  }
  lassign [dict get $span $group] low high used count
  dict set span $group [list [expr {min($low, $x)}] [expr {max($high, $x)}] [lsort -unique [concat $used $layer]] [incr count]]
}

# A group of several ports uses each of its layers
foreach {label patterns edge layers} $groups {
  if {![dict exists $span $label]} {
    check pins/$label 0 "no pins"
    continue
  }
  lassign [dict get $span $label] low high used count
  check pins/$label [expr {$count == 1 || $used eq [lsort $layers]}] "$count on the $edge edge on $used"
}
if {[dict exists $span n4] && [dict exists $span descriptors] && [dict exists $span clock] && [dict exists $span results]} {
  lassign [dict get $span n4] n4_low n4_high
  lassign [dict get $span descriptors] descriptor_low descriptor_high
  lassign [dict get $span clock] clock_x
  lassign [dict get $span results] result_low result_high
  check pins/north_order [expr {$n4_high < $descriptor_low && $descriptor_high < $clock_x && $clock_x < $result_low && $result_low > $far_east}] \
    [format "N4 %.1f to %.1f, descriptors %.1f to %.1f, core_clk %.1f, results %.1f to %.1f (FAR row ends at %.1f) um" \
      $n4_low $n4_high $descriptor_low $descriptor_high $clock_x $result_low $result_high $far_east]
}

# Signal routing: nothing on M1 to M5 over the sensor, nothing above M7
# A via counts on both of its layers.
proc shape_layers {shape} {
  if {![$shape isVia]} {
    set number [layer_number [[$shape getTechLayer] getName]]
    return [list $number $number]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [list [layer_number [[$via getBottomLayer] getName]] [layer_number [[$via getTopLayer] getName]]]
}
set sensor_box [$sensor getBBox]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set routed_nets 0
set high 0
set over_sensor {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      lassign [shape_layers $shape] low top
      if {$top > 7} {
        incr high
      }
      if {$low <= 5 && [$shape xMax] > [$sensor_box xMin] && [$shape xMin] < [$sensor_box xMax] &&
          [$shape yMax] > [$sensor_box yMin] && [$shape yMin] < [$sensor_box yMax]} {
        lappend over_sensor [$net getName]
      }
    }
  }
}
check sensor/signal_free [expr {[llength $over_sensor] == 0}] \
  "[llength $over_sensor] signal shapes on M1 to M5 over the sensor, of $routed_nets routed nets: [lrange [lsort -unique $over_sensor] 0 9]"
check routing/top_layer [expr {$high == 0}] "$high signal shapes above M7, of $routed_nets routed nets"

# Scan: flops outside the synchronizers are SDFH with SE on scan_en, clock gates too
# The placer buffers scan_en, so each SE net is followed back through buffers to the port.
proc from_port {net port} {
  set chain {}
  set result 0
  while {$net ne "NULL"} {
    if {[dict exists $::port_nets $net]} {
      set result [dict get $::port_nets $net]
      break
    }
    lappend chain $net
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      set result 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach visited $chain {
    dict set ::port_nets $visited $result
  }
  return $result
}
set port_nets [dict create]
set plain 0
set scan_flops 0
set gates 0
set wrong_enable 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQ* $master]} {
    incr plain
  } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match SDFH* $master]} {
      incr scan_flops
    } else {
      incr gates
    }
    if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
      incr wrong_enable
    }
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchronizers
  }
}
check scan/flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops, $synchronizers synchronizer flops"
check scan/enable [expr {$wrong_enable == 0}] "$wrong_enable of $scan_flops flops and $gates clock gates off scan_en"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
