# Shift and capture on scan_clk with the built trees: hold repair at FF, reports at SS and FF (openroad -exit flow/cts_shift.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/corners.tcl

read_db $out/4_2_func.odb
define_corners SS FF
read_corner_views SS
read_corner_views FF
set ::clock_tree_built 1
read_sdc sdc/shift.sdc
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc report_scenes {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "shift %s %s %s: worst slack %.1f, tns %.1f" $label $corner $side $worst $total]
    }
  }
}

set report $out/4_cts_shift.txt
report_clock_skew -digits 1 > $report
report_scenes "before repair"
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $report

# Reset removal at the synchronizers
# In test mode the reset ports reach the synchronizers' asynchronous pins almost at once,
# and sign-off found removal at SS short by up to 32.5 ps (run15). Three buffers ahead of
# each group of those pins delay the release; in func the ports are bounded to one core
# period and have no removal check.
set block [ord::get_db_block]
set reset_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  foreach pin_name {RESETN} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict lappend reset_groups [[$pin getNet] getName] "[$inst getName]/$pin_name"
  }
}
set reset_buffers 0
dict for {net_name pins} $reset_groups {
  set net $net_name
  for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name reset_delay
    set net [[[[$block findInst [lindex [split [lindex $pins 0] /] 0]] findITerm [lindex [split [lindex $pins 0] /] 1]] getNet] getName]
    incr reset_buffers
  }
}
puts "reset delay buffers: $reset_buffers on [dict size $reset_groups] nets"
estimate_parasitics -placement

# Hold of the shift and capture paths
# scan_en is free here, so the chains and the capture paths between the trees are
# both repaired. Setup in shift has microseconds to spare.
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $out/4_3_shift.odb

estimate_parasitics -placement
report_scenes "after repair"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -scenes FF -digits 1 >> $report
