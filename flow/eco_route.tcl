# Detailed routing of the nets that the timing ECO changed (openroad -exit flow/eco_route.tcl)
# The other nets keep their wires; the router works on the changed nets' new guides.
source flow/libraries.tcl
source flow/settings.tcl

set round $::env(ECO_ROUND)
read_db $out/5_eco_${round}_repaired.odb
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# A pin without an access point stops the router (DRT-1231), also on a net that the ECO
# did not change (run25's second attempt: an unchanged flop's scan enable pin beside a new
# hold buffer). The router is then run again with the wires of every net of that cell
# and of its row neighbours removed, at most twice. The pin is read from this stage's log.
proc eco_route_once {round attempt} {
  global out
  detailed_route \
    -output_drc $out/5_eco_${round}_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
}
set log $out/5_eco_${round}_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {eco_route_once $round $attempt} error]} break
  if {$error ne "DRT-1231" || $attempt > 2} { error "eco route: $error" }
  set pin ""
  catch { set pin [lindex [regexp -inline {Pin (\S+) does not have access point} [exec grep DRT-1231 $log | tail -1]] 1] }
  if {$pin eq ""} { error "eco route: DRT-1231 without a pin name in $log" }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco route: no cell $name" }
  lassign [$inst getLocation] x y
  set cleared 0
  foreach other [$block getInsts] {
    lassign [$other getLocation] ox oy
    if {$oy != $y || abs($ox - $x) > 3000} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco route: DRT-1231 on $pin, attempt $attempt; wires of $cleared nets around $name removed"
}
set violations 0
set drc [open $out/5_eco_${round}_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} { incr violations }
}
close $drc
puts "eco round $round: $violations routing markers"
write_db $out/5_eco_${round}.odb
