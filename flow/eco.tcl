# Repair on the routed database: extracted parasitics, setup at SS and hold at FF in func,
# incremental routing of the changed nets (openroad -exit flow/eco.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/corners.tcl

read_db $out/5_route.odb
define_corners SS FF
read_corner_views SS
read_corner_views FF
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_scenes {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "eco %s func %s %s: worst slack %.1f, tns %.1f" $label $corner $side $worst $total]
    }
  }
}

# Nets and places before the repair
proc net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_scenes "before"
set report $out/5_eco_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay min -scenes FF -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1 >> $report
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]

if {$setup_slack < 0 || $hold_slack < 0} {
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
  }

  # Repairs on the extracted parasitics, then legal places for the new cells
  # The global router gets the capacities of the routing stage. Its estimate of the
  # changed nets may show congestion where the detailed wires already run, which the
  # detailed router settles, so congestion is allowed here.
  set_global_routing_layer_adjustment $signal_layers 0.3
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -start_incremental -allow_congestion
  if {$setup_slack < 0} {
    repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect

  # Wires of every net whose pins changed or moved are rebuilt
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "eco: $changed nets rerouted"
  global_route -end_incremental -allow_congestion
  detailed_route \
    -output_drc $out/5_eco_drc.rpt -verbose 1
} else {
  # Markers that the router left are worked on again with the wires in place
  set violations 0
  if {[file exists $out/5_route_drc.rpt]} {
    set drc [open $out/5_route_drc.rpt]
    while {[gets $drc line] >= 0} {
      if {[string match "violation type*" $line]} { incr violations }
    }
    close $drc
  }
  puts "eco: timing met, $violations routing markers"
  if {$violations > 0} {
    detailed_route \
      -output_drc $out/5_eco_drc.rpt -verbose 1
  }
}

write_db $out/5_eco.odb
