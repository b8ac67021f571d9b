# Timing model, clock latencies and flat port slacks of one corner and mode
# (HANDOFF_MODE=func|shift HANDOFF_CORNER=SS HANDOFF_SPEF=... HANDOFF_DIR=... openroad -exit scripts/handoff_model.tcl)
# In shift only the scan clock's latency is measured.
source flow/libraries.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set suffix [string tolower $corner]
set spef $::env(HANDOFF_SPEF)
set folder $::env(HANDOFF_DIR)
set_thread_count 1

# Final database at one corner, read as the sign-off reads it
# The SDC's driving cells are held back while the model's figures are taken, because
# write_timing_model counts an input's driving cell into every arc from that input and the
# clock's into every arc of the block, and the chip's own drivers come on top of them
# (set_drive 0 does not remove a driving cell). They are set before the sign-off's figures.
read_corner_libs $corner
read_db $out/6_final.odb
read_spef $spef
set ::clock_tree_built 1
set held_drives {}
if {[namespace origin ::set_driving_cell] eq "::sta::set_driving_cell"} { rename ::set_driving_cell {} }
rename ::sta::set_driving_cell ::sta::handoff_driving_cell
proc ::sta::set_driving_cell {args} { lappend ::held_drives $args }
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_sdc sdc/$mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
# A load set after an arrival query is timed wrongly until the SPEF is read again.
read_spef $spef
set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }

if {$mode eq "func"} {
  # Model
  # write_timing_model times without the SDC's derates (it sets them aside while it runs), so
  # its arcs are nominal. The sign-off's figures of each port are taken here instead, with the
  # derates, and scripts/handoff_derate.py moves the model's arcs onto them: the setup and hold
  # constraint of each input from its worst path, and the clock-to-out of each output at the
  # SDC's load. A port path gets no reconvergence credit against the register that its delay
  # counts from, so an input's constraint is its delay inside less the capture clock's, plus
  # the library's margin. Both clocks launch at 0.
  set figures [open $folder/timing/model_func_$suffix.tsv w]
  puts $figures "port\tarc\tvalue_ps"
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$port in $clock_ports || $direction ni {input output}} continue
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      set end [lindex [find_timing_paths -path_delay $check $through $object -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq "" || [get_property $end startpoint_clock] in {NULL {}}} continue
      set arrival [$end data_arrival_time]
      set inside [expr {$arrival - [[[$end path] start_path] arrival]}]
      if {$direction eq "output"} {
        if {$check eq "max"} { puts $figures [format "%s\tclock_to_out\t%.4f" $port [expr {$arrival * 1e12}]] }
      } elseif {$check eq "max"} {
        puts $figures [format "%s\tsetup\t%.4f" $port [expr {($inside - [$end target_clk_delay] + [$end margin]) * 1e12}]]
      } else {
        puts $figures [format "%s\thold\t%.4f" $port [expr {([$end target_clk_delay] + [$end margin] - $inside) * 1e12}]]
      }
    }
  }
  close $figures
  write_timing_model -library_name algenib_cls_$suffix -cell_name algenib_cls $folder/timing/algenib_cls_${suffix}_nominal.lib
}

# Drivers as the SDC sets them
foreach drive $held_drives { ::sta::handoff_driving_cell {*}$drive }
read_spef $spef

# Clock latency at the registers
set latency [open $folder/timing/clock_latency_${mode}_$suffix.tsv w]
puts $latency "clock\tcorner\tmean_ps\tmin_ps\tmax_ps\tregisters"
foreach clock [lmap object [all_clocks] { get_name $object }] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins { lappend times [dict get $corners [lindex [dict keys $corners] 0]] }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  puts $latency [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d" $clock $corner $mean \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [llength $times]]
}
close $latency
if {$mode eq "shift"} { exit }

# Port slacks
# Each port's worst setup and hold slack over the paths that start (inputs) or end (outputs)
# there, with the SDC as the sign-off reads it.
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  if {![llength $ends]} { return "" }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
set flat [open $folder/timing/flat_func_$suffix.tsv w]
puts $flat "port\tdirection\tsetup_ps\thold_ps"
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    if {$port in $clock_ports} continue
    set from [list -from $object]
  } elseif {$direction eq "output"} {
    set from [list -to $object]
  } else {
    continue
  }
  puts $flat "$port\t$direction\t[worst_slack max {*}$from]\t[worst_slack min {*}$from]"
}
close $flat

# Sensor interface: the droop warning, the temperature code and the enable
set sensor [open $folder/timing/sensor_func_$suffix.tsv w]
puts $sensor "pin\tsetup_ps\thold_ps\tendpoint"
foreach {pin through} {droop_warn -from temp_code -from temp_valid -from enable -to} {
  set pins [get_pins u_sensor/$pin*]
  set line "$pin"
  set endpoint ""
  foreach check {max min} {
    set ends [find_timing_paths -path_delay $check $through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      append line "\t"
      continue
    }
    append line [format "\t%.2f" [expr {[[lindex $ends 0] slack] * 1e12}]]
    if {$check eq "max"} { set endpoint [get_full_name [[lindex $ends 0] pin]] }
  }
  puts $sensor "$line\t$endpoint"
}
close $sensor

# Clock arrival at the register that the SDC counts the port delays from
set references [open $folder/timing/reference_func_$suffix.tsv w]
puts $references "clock\tpin\tearly_ps\tlate_ps"
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} { lappend times [expr {$time * 1e12}] }
    }
  }
  puts $references [format "%s\t%s\t%.2f\t%.2f" $clock $label {*}$times]
}
close $references
