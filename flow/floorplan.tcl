# Floorplan: outline, macro rows, sensor, rows and taps, pins (openroad -exit flow/floorplan.tcl)
source flow/libraries.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libs SS
read_verilog $out/1_synth.v
link_design algenib_cls
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Instances by master and name
proc macros_of {master_name pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

# Area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Utilization counts cells, taps and macros over the core. Taps and endcaps take
# about 0.15% of it, since only the north band has rows.
set tap_share 0.0015
set core_area [expr {($sizing_cell_area + $macro_area) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $core_height}]

# The south row needs all 16 large macros side by side and a channel per pair
set south_macros [concat [macros_of fakeram_256x128 u_key*] [macros_of fakeram_256x128 u_ses*] [macros_of fakeram_256x128 u_pdr*]]
set pairs [expr {[llength $south_macros] / 2}]
set ram_master [[lindex $south_macros 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set row_minimum [expr {2 * $pairs * $ram_width + $pairs * $channel_minimum}]
if {$core_width < $row_minimum} {
  set core_width $row_minimum
  set core_height [expr {$core_area / $core_width}]
}

# Snap to the site grid, core 1.08 um inside the die on every side
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc keep_out {x1 y1 x2 y2} {
  return [odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]]
}

# The channel between two facing macros, as placed
proc keep_out_between {left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  odb::dbBlockage_create $::block [$left_box xMax] [expr {min([$left_box yMin], [$right_box yMin])}] \
    [$right_box xMin] [expr {max([$left_box yMax], [$right_box yMax])}]
}

# South row: keys, sessions and rule banks in facing pairs
# The sessions sit beside the rule banks because their read data goes to the lanes,
# while the keys are read only by the lookup front end.
# The left macro of a pair is mirrored so that its pins (west edge in R0) face the
# right one across the channel. Width left over widens the channels up to their
# maximum and then pads both ends of the row.
set spare [expr {$core_width - 2 * $pairs * $ram_width}]
set channel [expr {min($channel_maximum, $spare / $pairs)}]
set channel [expr {floor($channel / 0.064) * 0.064}]
set row_start [expr {$core_lx + ($spare - $pairs * $channel) / 2.0}]
set x $row_start
foreach {left right} $south_macros {
  place_macro -macro_name [$left getName] -location [list $x $core_ly] -orientation MY
  set right_x [expr {$x + $ram_width + $channel}]
  place_macro -macro_name [$right getName] -location [list $right_x $core_ly] -orientation R0
  keep_out_between $left $right
  set x [expr {$right_x + $ram_width}]
}
set south_top [expr {$core_ly + $ram_height}]
set rule_banks [macros_of fakeram_256x128 u_pdr*]
set rule_west [expr {[[[lindex $rule_banks 0] getBBox] xMin] / double($dbu)}]
set rule_east [expr {[[[lindex $rule_banks end] getBBox] xMax] / double($dbu)}]

# North row: the FAR macros in two facing pairs against the north edge, over the
# lanes and west of the result pins
set far_macros [macros_of fakeram_256x64 u_far*]
set far_master [[lindex $far_macros 0] getMaster]
set far_width [expr {[$far_master getWidth] / double($dbu)}]
set far_height [expr {[$far_master getHeight] / double($dbu)}]
set far_channel [expr {ceil($channel_minimum / 0.064) * 0.064}]
set far_span [expr {[llength $far_macros] * $far_width + [llength $far_macros] / 2 * $far_channel}]
# 56 um east of the FAR row take the 66 result pins
set result_band 56.0
set far_start [expr {floor(($core_ux - $result_band - $far_span) / 0.064) * 0.064}]
set far_y [expr {$core_uy - $far_height}]
set x $far_start
foreach {left right} $far_macros {
  place_macro -macro_name [$left getName] -location [list $x $far_y] -orientation MY
  set right_x [expr {$x + $far_width + $far_channel}]
  place_macro -macro_name [$right getName] -location [list $right_x $far_y] -orientation R0
  keep_out_between $left $right
  set x [expr {$right_x + $far_width}]
}
set far_end $x

# Sensor among the lanes, over the middle of the rule banks and below the FAR row
# Its origin sits on a multiple of 0.192 um so that its M6 and M7 pins are on tracks.
set sensor [lindex [macros_of thermal_droop_sensor *] 0]
set sensor_size [expr {[[$sensor getMaster] getWidth] / double($dbu)}]
set sensor_x [expr {round((($rule_west + $rule_east) / 2.0 - $sensor_size / 2.0) / 0.192) * 0.192}]
set sensor_y [expr {round((($south_top + $far_y) / 2.0 - $sensor_size / 2.0) / 0.192) * 0.192}]

# VDDA clear of the core's M8 and M9 pairs
# The power grid draws the VDDA strap, 1.6 um wide, over the sensor's pin 10 um into it, and
# it must keep 0.5 um from the VSS and VDD straps, which pdngen lays 5.2 to 9.2 um into every
# 25 um of the core. So the sensor steps along by 0.192 um until the strap's centre lies 10.5
# to 28.9 um into that pattern.
proc vdda_clear {x} {
  set offset [expr {fmod($x + 10.0 - $::core_lx, 25.0)}]
  return [expr {$offset >= 10.5 || $offset <= 3.9}]
}
set centred_x $sensor_x
for {set step 1} {![vdda_clear $sensor_x]} {incr step} {
  set sign [expr {$step % 2 ? 1 : -1}]
  set sensor_x [expr {$centred_x + $sign * (($step + 1) / 2) * 0.192}]
}
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0
keep_out [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_size + $sensor_halo}] [expr {$sensor_y + $sensor_size + $sensor_halo}]

# Rows and taps
# Rows in the channels are too short for taps, so every row under 12 um is removed.
# Rows that cross the sensor's halo are then split around it.
set short_row 12.0
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width $short_row
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [um [expr {$sensor_x - $sensor_halo}]] && [$box xMin] < [um [expr {$sensor_x + $sensor_size + $sensor_halo}]] &&
      [$box yMax] > [um [expr {$sensor_y - $sensor_halo}]] && [$box yMin] < [um [expr {$sensor_y + $sensor_size + $sensor_halo}]]} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set site_dbu [$site getWidth]
    odb::dbRow_destroy $row
    set west_sites [expr {([um [expr {$sensor_x - $sensor_halo}]] - [$box xMin]) / $site_dbu}]
    if {$west_sites * $site_dbu >= [um $short_row]} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $site_dbu
    }
    set east_start [expr {[$box xMin] + int(ceil(double([um [expr {$sensor_x + $sensor_size + $sensor_halo}]] - [$box xMin]) / $site_dbu)) * $site_dbu}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
    if {$east_sites * $site_dbu >= [um $short_row]} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# North edge, west to east: N4, descriptors, core_clk, results east of the FAR row.
# West edge, north to south: APB, core reset, test ports. Each interface is spread
# evenly over its stretch of edge, bit 0 first, alternating between its two layers.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap bterm [$::block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
  }
  return $names
}

proc on_track {layer_name position} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(([um $position] - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($::dbu)}]
}

proc place_group {names edge from to layers} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::dbu)}]
    set position [on_track $layer [expr {$from + $index * $step}]]
    if {$edge eq "top"} {
      set location [list $position $::die_height]
      set size [list $width 0.384]
    } else {
      set location [list 0 $position]
      set size [list 0.384 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set n4_end [expr {0.25 * $die_width}]
set descriptor_end [expr {$far_start - 6.0}]
place_group [port_names {n4_tdata* n4_tkeep* n4_tlast n4_tvalid n4_tready}] top 8.0 $n4_end {M5 M7}
place_group [port_names {desc_data* desc_valid desc_ready}] top [expr {$n4_end + 4.0}] $descriptor_end {M5 M7}
place_group core_clk top [expr {$far_start - 3.0}] [expr {$far_start - 3.0}] {M7}
place_group [port_names {res_data* res_valid res_ready}] top [expr {$far_end + 4.0}] [expr {$die_width - 4.0}] {M5 M7}

set band_bottom [expr {$south_top + 4.0}]
set apb_bottom [expr {$band_bottom + 0.45 * ($die_height - $band_bottom)}]
place_group [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}] left \
  [expr {$die_height - 4.0}] $apb_bottom {M4 M6}
place_group [port_names {core_rst_n scan_clk test_mode scan_en scan_in* scan_out*}] left \
  [expr {$apb_bottom - 4.0}] $band_bottom {M4 M6}

# Checkpoint and outline record
write_db $out/2_1_floorplan.odb
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set report [open $out/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "sizing_utilization_pct %.2f" [expr {100.0 * ($sizing_cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
puts $report [format "south_channel_um %.3f" $channel]
puts $report [format "far_row_um %.3f to %.3f" $far_start $far_end]
puts $report [format "sensor_um %.3f %.3f" $sensor_x $sensor_y]
close $report
