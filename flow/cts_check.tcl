# Func again after the shift hold repair: setup repair at SS, final tree database and reports (openroad -exit flow/cts_check.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/corners.tcl

read_db $out/4_3_shift.odb
define_corners SS FF
read_corner_views SS
read_corner_views FF
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Setup that the shift hold buffers took
# Only failing endpoints are touched, so the hold repair of either mode is left as it is.
puts [format "func SS setup before: %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $out/4_cts.odb
write_def $out/4_cts.def

estimate_parasitics -placement
set report $out/4_cts_timing.txt
# Reports in func
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
foreach corner {SS FF} {
  puts "mean core_clk arrival at $corner: [mean_clock_arrival core_clk $corner]"
  puts "mean pclk arrival at $corner: [mean_clock_arrival pclk $corner]"
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "func %s %s: worst slack %.1f, tns %.1f" $corner $side $worst $total]
  }
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
