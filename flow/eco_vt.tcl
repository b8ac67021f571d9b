# Threshold-swap ECO on the routed database (openroad -exit flow/eco_vt.tcl)
# The kit's L, R and SL libraries hold the same cells with the same pins and outlines
# (their LEF views differ only in the implant layer), so a cell swapped to another
# threshold keeps its place and every wire. This stage therefore judges its swaps on the
# extraction of the routed wires itself, with no estimate: setup misses get faster cells
# (SL), hold misses slower ones (R), each swap kept only if the other side's slack at the
# cell stays above its guard. It reads the last routed round's database and writes
# 5_eco_vt.odb; flow/eco_report.tcl extracts that again and reports it.
# Why: the routed rounds judge the nets that they change on placement estimates, and
# run25's round read setup +10.1 ps at SS after its repairs and -27.2 ps after routing.
source flow/libraries.tcl
source flow/settings.tcl
source flow/modes.tcl

set round $::env(ECO_ROUND)
set input $out/5_eco_${round}.odb
set spef $out/5_eco_vt_in.spef
set threads [expr {min($::env(NUM_CORES), 8)}]
# Slack that each swap aims at (ps), and the slack of the other side that must remain at
# the swapped cell's output (ps)
set vt_setup_target 2.0
set vt_hold_target 2.0
set vt_setup_guard 5.0
set vt_hold_guard 5.0
# SL cells at most this share of the counted cells (the specification's limit is 32%)
set vt_slvt_limit 30.0
set vt_passes 4

exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr

read_db $input
read_both_modes {SS TT FF}
set_thread_count $threads
foreach scene $::modes_scenes {
  read_spef -corner $scene $spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set report $out/5_eco_vt_scenes.txt
set scenes [open $report w]
report_scenes "routed, extracted" $scenes


# Counted cells and SL cells, as the threshold share check counts them
proc vt_counted {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match DECAP* [$master getName]]}
}
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![vt_counted $master]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { return $vt }
  return ""
}
proc vt_twin {master_name vt} {
  global db
  if {[vt_of $master_name] eq ""} { return NULL }
  $db findMaster [regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt"]
}
# The instance that drives each pin of a path's data part, once, by name with its output
# pin's name. The path's pins run from the endpoint back through the clock tree to the
# clock source; the walk stops at the start point (the launching register's output), so
# that no clock tree cell is swapped. Names only: a path object does not outlive a swap.
proc vt_path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set cells {}
  set seen {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {$inst ni $seen} {
        lappend seen $inst
        lappend cells [list $inst $name]
      }
    }
    if {$name eq $start} break
  }
  return $cells
}
proc vt_worst {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "INF" || $slack eq ""} { return 1e9 }
  return $slack
}
# A pin by its full name, read literally (names hold brackets)
proc vt_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "eco vt: no pin $name" }
  return $pin
}
proc vt_find {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# One pass over the failing endpoints of one side. For setup, each cell of an endpoint's
# worst path that is not SL becomes SL; for hold, each cell that is not R becomes R. A swap
# stays only if the cell's output keeps the guard on the other side (as read before the
# extraction is read again).
proc vt_pass {side} {
  global vt_setup_target vt_hold_target vt_setup_guard vt_hold_guard
  global vt_slvt_limit counted slvt
  if {$side eq "max"} {
    set ends [find_timing_paths -path_delay max -scenes $::modes_scenes -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $vt_setup_target]
    set goal SL
    set other min
    set guard $vt_hold_guard
  } else {
    set ends [find_timing_paths -path_delay min -scenes $::modes_scenes -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $vt_hold_target]
    set goal R
    set other max
    set guard $vt_setup_guard
  }
  set paths {}
  foreach path_end $ends {
    lappend paths [list [get_full_name [get_property $path_end endpoint]] [vt_path_cells $path_end]]
  }
  set target [expr {$side eq "max" ? $vt_setup_target : $vt_hold_target}]
  set kept 0
  set undone 0
  foreach path $paths {
    lassign $path endpoint cells
    if {[vt_worst [vt_pin $endpoint] $side] >= $target} continue
    foreach cell $cells {
      lassign $cell name pin_name
      set pin [vt_pin $pin_name]
      set inst [vt_find $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      set from [vt_of [$master getName]]
      if {$from eq "" || $from eq $goal} continue
      set twin [vt_twin [$master getName] $goal]
      if {$twin eq "NULL"} continue
      if {$goal eq "SL" && 100.0 * ($slvt + 1) / $counted > $vt_slvt_limit} continue
      if {[vt_worst $pin $other] < $guard} continue
      $inst swapMaster $twin
      if {[vt_worst $pin $other] < $guard} {
        $inst swapMaster $master
        incr undone
        continue
      }
      incr kept
      if {$goal eq "SL"} { incr slvt }
      if {$from eq "SL"} { incr slvt -1 }
      puts "eco vt: $name [$master getName] -> [$twin getName] ([expr {$side eq "max" ? "setup" : "hold"}])"
    }
  }
  puts "eco vt: [llength $paths] endpoints under target ([expr {$side eq "max" ? "setup" : "hold"}]), $kept swaps kept, $undone undone"
  return $kept
}

# After a swap the timing of some paths through the swapped cells read nonsense until the
# extraction was read again (func setup -1152.7 ps at SS in a trial on run25's database,
# +6.8 ps once read again). Each side of a pass that swapped a cell therefore ends by
# reading the extraction again, and the next side judges on that.
proc vt_read_extraction {} {
  global spef
  foreach scene $::modes_scenes {
    read_spef -corner $scene $spef
  }
}
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
  set swaps 0
  foreach side {max min} {
    set kept [vt_pass $side]
    if {$kept > 0} {
      vt_read_extraction
      report_scenes "pass $pass [expr {$side eq "max" ? "setup" : "hold"}]" $scenes
      flush $scenes
    }
    incr swaps $kept
  }
  if {$swaps == 0} break
}
puts [format "eco vt: SL cells %d of %d (%.1f%%)" $slvt $counted [expr {100.0 * $slvt / $counted}]]
close $scenes
puts [exec cat $report]
write_db $out/5_eco_vt.odb
