# Placement at the slow corner: global placement, repairs with ideal clocks, detailed placement (openroad -exit flow/place.tcl)
source flow/libraries.tcl
source flow/settings.tcl

read_db $out/2_3_pdn.odb
read_corner_libs SS
read_sdc sdc/func.sdc
set_thread_count 4

# Parasitics estimate and layers
# Clock wires are estimated on M5, whose resistance is well below the platform's average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Global placement
# Timing-driven placement ran for over an hour at this size, so timing is left to the
# repairs that follow.
global_placement -density $place_density -pad_left 1 -pad_right 1

# Scan chains by location
source flow/scan_stitch.tcl

# Tie cells beside their loads
# Synthesis leaves one tie cell of each kind, and the TIELO drove 925 inputs with 14 ns of
# slew at sign-off (run15).
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Slew, capacitance and fanout, then setup with ideal clocks
# scan_en is held at 0 in func, and repair_design leaves a constant net alone, so it is
# freed for this step to get its net to every scan flop buffered for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes

# Legal rows, then a second setup pass on what legalization lost
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
detailed_placement
optimize_mirroring

# Supply pins of the buffers and resized cells that the repairs added
global_connect
check_placement -verbose
write_db $out/3_place.odb
write_def $out/3_place.def

# Timing at the slow corner
estimate_parasitics -placement
set report $out/3_place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == thermal_droop_sensor" *] -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
