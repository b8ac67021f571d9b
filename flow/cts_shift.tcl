# Shift and capture on scan_clk with the built trees: hold repair at FF, reports at SS and FF (openroad -exit flow/cts_shift.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/corners.tcl

read_db $out/4_2_func.odb
define_corners SS FF
read_corner_views SS
read_corner_views FF
set ::clock_tree_built 1
read_sdc sdc/shift.sdc
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc report_scenes {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "shift %s %s %s: worst slack %.1f, tns %.1f" $label $corner $side $worst $total]
    }
  }
}

set report $out/4_cts_shift.txt
report_clock_skew -digits 1 > $report
report_scenes "before repair"
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $report

# Hold of the shift and capture paths
# scan_en is free here, so the chains and the capture paths between the trees are
# both repaired. Setup in shift has microseconds to spare.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $out/4_3_shift.odb

estimate_parasitics -placement
report_scenes "after repair"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes FF -digits 1 >> $report
