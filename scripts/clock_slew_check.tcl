# Clock slew at every clock network pin, one mode and corner (openroad -exit -no_init scripts/clock_slew_check.tcl)
source flow/libraries.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set corner [setting CLOCK_CORNER SS]
set mode [setting CLOCK_MODE func]
set sdc [setting CLOCK_SDC sdc/$mode.sdc]
set database [setting CLOCK_DB $out/6_final.odb]
set parasitics [setting CLOCK_PARASITICS $out/6_final_[string tolower $corner].spef]
set report [setting CLOCK_REPORT build/checks/clock_slew/${mode}_$corner.txt]

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "clock slew $mode $corner: FAIL, $file is missing"
    exit 1
  }
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  puts "clock slew $mode $corner: FAIL, no parasitics ($parasitics is missing)"
  exit 1
}

read_corner_libs $corner
read_db $database

# Clock-path limit as the SDC sets it
# set_max_transition is wrapped for the one read so that its -clock_path figure can be kept.
set clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_path_limit [lindex [lmap word $args {expr {[string is double -strict $word] ? $word : [continue]}}] 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

if {$clock_path_limit eq ""} {
  puts "clock slew $mode $corner: FAIL, $sdc sets no set_max_transition -clock_path"
  exit 1
}

# Every pin and port on a clock network
set pins {}
foreach pin [concat [get_pins -hierarchical *] [sta::find_port_pins_matching * 0 0]] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  puts "clock slew $mode $corner: FAIL, no clock network found"
  exit 1
}

# A clock net that the SPEF leaves out would be timed without wires
if {$parasitics ni {placement global_routing}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set bare [lmap pin $pins {expr {[dict exists $unannotated [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
  if {[llength $bare]} {
    puts "clock slew $mode $corner: FAIL, [llength $bare] clock drivers have no parasitics in $parasitics: [lrange $bare 0 4]"
    exit 1
  }
}

set worst 0.0
set worst_pin ""
set over {}
set kinds [dict create port 0 register 0 macro 0 tree 0]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    dict incr kinds port
  } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict incr kinds macro
  } elseif {[get_property $pin is_register_clock]} {
    dict incr kinds register
  } else {
    dict incr kinds tree
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $clock_path_limit} {
    lappend over [list $name $slew]
  }
}

set summary [format "clock slew %s %s: worst %.1f ps at %s, limit %s ps, %d of %d pins over, parasitics %s" \
  $mode $corner $worst $worst_pin $clock_path_limit [llength $over] [llength $pins] [file tail $parasitics]]
file mkdir [file dirname $report]
set breakdown [format "pins: %d ports, %d on tree cells (buffers, inverters, gates, muxes), %d register clock pins, %d macro clock pins" \
  [dict get $kinds port] [dict get $kinds tree] [dict get $kinds register] [dict get $kinds macro]]
set stream [open $report w]
puts $stream $summary
puts $stream $breakdown
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $stream [format "%-60s %8.1f" {*}$entry]
}
close $stream
puts $summary
puts $breakdown
if {[llength $over]} {
  puts "pins over the limit: $report"
  exit 1
}
