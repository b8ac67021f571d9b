# Detailed routing of the nets that the timing ECO changed (openroad -exit flow/eco_route.tcl)
# The other nets keep their wires; the router works on the changed nets' new guides.
#
# A pin without an access point stops the router (DRT-1231), also on a cell that the ECO
# did not change: in run25's second attempt on an unchanged flop's scan enable pin beside a
# new hold buffer, and in the trial of a second round on another flop's scan enable pin
# with no cell within 4 um changed. The trial ran the router again in the same session,
# after removing the wires of 21 nets around the flop, and it ended with 127 markers spread
# over the die that did not fall in 60 iterations. So each attempt is a session of its
# own: this script runs the router in a child session; on DRT-1231 another child removes
# the wires of the failing cell's signal nets (not its clock) and writes the database
# that the next attempt reads. At most three attempts.
source flow/libraries.tcl
source flow/settings.tcl

set round $::env(ECO_ROUND)
set threads $::env(NUM_CORES)
set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : ""}]

if {$step eq "route"} {
  read_db $::env(ECO_ROUTE_IN)
  set_thread_count $threads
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
  exit 0
}

if {$step eq "clear"} {
  read_db $::env(ECO_ROUTE_IN)
  set block [ord::get_db_block]
  set pin $::env(ECO_ROUTE_PIN)
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\[ [ \\] ]} $name]] }
  if {$inst eq "NULL"} { error "eco route: no cell $name" }
  set cleared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
  }
  puts "eco route: wires removed around $pin: $cleared"
  write_db $::env(ECO_ROUTE_OUT)
  exit 0
}

# A round that flow/eco.tcl found not needed keeps the last round's database
if {[file exists $out/5_eco_${round}_skipped]} {
  puts [exec cat $out/5_eco_${round}_skipped]
  file copy -force $out/5_eco_[expr {$round - 1}].odb $out/5_eco_${round}.odb
  exit 0
}

# The driver: attempts in child sessions, whose output goes to this stage's log
set log $out/5_eco_${round}_route.log
set input $out/5_eco_${round}_repaired.odb
for {set attempt 1} {1} {incr attempt} {
  set before [expr {[file exists $log] ? [file size $log] : 0}]
  if {![catch {exec env ECO_ROUTE_STEP=route ECO_ROUTE_IN=$input \
      openroad -exit -no_init -threads $threads flow/eco_route.tcl >@ stdout 2>@ stderr}]} {
    break
  }
  # The pin that stopped this attempt, from the part of the log that it wrote
  set pin ""
  if {[file exists $log]} {
    set channel [open $log]
    seek $channel $before
    foreach line [split [read $channel] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $channel
  }
  if {$pin eq ""} { error "eco route: attempt $attempt failed, and not with DRT-1231 on a named pin in $log" }
  if {$attempt >= 3} { error "eco route: DRT-1231 on $pin in attempt $attempt, the last" }
  puts "eco route: attempt $attempt stopped with DRT-1231 on $pin"
  set retry $out/5_eco_${round}_retry.odb
  exec env ECO_ROUTE_STEP=clear ECO_ROUTE_IN=$input ECO_ROUTE_OUT=$retry ECO_ROUTE_PIN=$pin \
    openroad -exit -no_init -threads $threads flow/eco_route.tcl >@ stdout 2>@ stderr
  set input $retry
}
