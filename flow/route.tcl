# Global and detailed routing of the clocked design (openroad -exit flow/route.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl

read_db $out/5_0_repair.odb
read_both_modes
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops with an error if overflow is left.
# M2 gets the most reserve: most end-of-line and short markers of the first detailed pass
# were on M2 (run14) with 0.3 on every layer.
set_global_routing_layer_adjustment $signal_layers 0.3
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 30 -verbose -congestion_report_file $out/5_1_grt_congestion.rpt

write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb

# Timing on the global routes
estimate_parasitics -global_routing
report_scenes "global route"
report_checks -path_delay max -scenes func_SS -group_path_count 5 -format end -digits 1 > $out/5_1_grt_timing.txt
report_checks -path_delay min -scenes {func_FF shift_FF} -group_path_count 5 -format end -digits 1 >> $out/5_1_grt_timing.txt

# Detailed route
detailed_route \
  -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
write_db $out/5_route.odb

# Violations left and antennas
set violations 0
set drc [open $out/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} { incr violations }
}
close $drc
puts "detailed route violations: $violations"
check_antennas -report_file $out/5_route_antennas.txt
