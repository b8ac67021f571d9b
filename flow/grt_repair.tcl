# Repair on the global routes of the clocked design, both modes at once (openroad -exit flow/grt_repair.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl
source flow/ports.tcl

read_db $out/4_cts.odb
read_both_modes
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops with an error if overflow is left.
# M2 gets the most reserve: most end-of-line and short markers of the first detailed pass
# were on M2 (run14) with 0.3 on every layer.
set_global_routing_layer_adjustment $signal_layers 0.3
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 30 -verbose -congestion_report_file $out/5_0_grt_congestion.rpt

# Repair on the global routes
# Hold at FF read a few picoseconds short on the routed wires after the tree's repair (run15
# trial), and a few outputs were over their capacitance limit at sign-off, so slew,
# capacitance, setup and hold are repaired here, in func and shift together. The routing
# stage routes again from the result, because the incremental router stopped with
# GRT-0229 on run19.
estimate_parasitics -global_routing
set_dont_use $dont_use_cells
set report $out/5_0_repair_scenes.txt
set scenes [open $report w]
report_scenes "global route" $scenes

# test_mode is held at 0 in func and repair_design leaves a constant net alone, so its
# net to the clock muxes' selects had 739 ps of slew at SS (run20). It is freed for
# this step, as scan_en is at placement.
# The margins cover what detailed routing adds: 326 pins over the slew limit and one
# output over its capacitance limit at SS (run20), most on INVx1 and BUFx2 drivers of six
# to eleven loads.
proc repair_design_free {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_design_free
report_scenes "repair_design" $scenes
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $repair_tns -max_passes $repair_passes
report_scenes "setup" $scenes
repair_timing -hold -hold_margin $hold_margin
report_scenes "hold" $scenes

# Ports, slew and hold once more
# repair_timing cloned and rebuffered nets after the last repair_design and left 31 pins
# over the slew limit at SS (run23); its buffer removal may also take a port's buffer.
buffer_bare_ports 1
repair_design_free
repair_timing -hold -hold_margin $hold_margin
report_scenes "final repairs" $scenes

# Buffers on nets that pass over the FAR macros land where no row lies within the
# legalizer's default reach (wire19267 of run22, 40 um above the nearest row).
detailed_placement -max_displacement {1500 200}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_scenes "legal" $scenes
close $scenes
puts [exec cat $report]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes func_SS -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes {func_FF shift_FF} -group_path_count 10 -format end -digits 1 >> $report
write_db $out/5_0_repair.odb
