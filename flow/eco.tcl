# Routed database: timing on extracted parasitics, and the router's markers worked on again (openroad -exit flow/eco.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl

read_db $out/5_route.odb
read_both_modes
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Markers that the router left are worked on again with the wires in place
# Timing is repaired on the global routes, not here. On run15 OpenRCX read hold at FF 26.9 ps
# short where the sign-off's extraction found 1.2 ps, and the incremental reroute of the
# repaired nets failed (GRT-0229, then over two million markers), so this stage only reports it.
set violations 0
if {[file exists $out/5_route_drc.rpt]} {
  set drc [open $out/5_route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $drc
}
puts "eco: $violations routing markers"
if {$violations > 0} {
  detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1
}

write_db $out/5_eco.odb

# Timing on OpenRCX parasitics, for the record
# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_scenes "extracted"
set report $out/5_eco_timing.txt
report_checks -path_delay min -scenes {func_FF shift_FF} -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay min -scenes {func_FF shift_FF} -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -scenes func_SS -group_path_count 5 -format end -digits 1 >> $report
