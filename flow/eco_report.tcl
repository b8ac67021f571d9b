# Timing of the database that the ECO left, on its extraction (openroad -exit flow/eco_report.tcl)
# Reads 5_eco_vt.odb (the routed rounds and the threshold swaps after them); writes
# 5_eco.odb, which the finish stage reads, and 5_eco_timing.txt.
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl

set round $::env(ECO_ROUND)
set input $out/5_eco_vt.odb
set spef $out/5_eco_final.spef
set threads [expr {min($::env(NUM_CORES), 8)}]
exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr

read_db $input
# Both modes at SS, TT and FF, as the ECO reads them
read_both_modes {SS TT FF}
set_thread_count $threads
foreach scene $::modes_scenes {
  read_spef -corner $scene $spef
}
set report $out/5_eco_timing.txt
set channel [open $report w]
report_scenes "after the ECO" $channel
close $channel
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes func_SS -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes {func_FF shift_FF shift_TT} -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -scenes func_SS -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes func_FF -fields {slew cap fanout} -digits 1 >> $report

# Clock tree pins over the SDC's clock-path limit (60 ps) at SS, on this extraction
set over 0
set tree_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical clkbuf*] -filter "direction == input"]
foreach pin [concat $tree_pins [get_pins -hierarchical {*/CLK */clk}]] {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr over
    puts [format "clock pin over 60 ps: %-60s %6.1f" [get_full_name $pin] $slew]
  }
}
puts "clock pins over 60 ps at SS: $over"
puts [exec cat $report]
write_db $out/5_eco.odb
