# Detailed routing of the nets that the timing ECO changed (openroad -exit flow/eco_route.tcl)
# The other nets keep their wires; the router works on the changed nets' new guides.
source flow/libraries.tcl
source flow/settings.tcl

set round $::env(ECO_ROUND)
read_db $out/5_eco_${round}_repaired.odb
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $out/5_eco_${round}_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
set violations 0
set drc [open $out/5_eco_${round}_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} { incr violations }
}
close $drc
puts "eco round $round: $violations routing markers"
write_db $out/5_eco_${round}.odb
