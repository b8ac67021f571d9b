# Shift hold repair on the global routes (openroad -exit flow/grt_shift.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/corners.tcl

read_db $out/5_0_repair.odb
define_corners SS FF
read_corner_views SS
read_corner_views FF
set ::clock_tree_built 1
read_sdc sdc/shift.sdc
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route as in the func repair
set_global_routing_layer_adjustment $signal_layers 0.3
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 30 -congestion_report_file $out/5_0_shift_congestion.rpt
estimate_parasitics -global_routing

proc report_hold {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "shift hold %s %s: worst slack %.1f, tns %.1f" $label $corner $worst $total]
  }
}

# Hold in shift
# The N4 input ports into the beat buffer met shift hold after the tree with 12 ps to
# spare and missed it by up to 17.2 ps at sign-off (run20), since the func repair on the
# global routes does not time shift. The scan clock reaches the core tree through its
# delay chain, so the 5% derates weigh more than in func.
report_hold "before repair"
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin $shift_hold_margin
report_hold "after repair"
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1

# Buffers on nets that pass over the FAR macros land where no row lies within the
# legalizer's default reach (wire19267 of run22, 40 um above the nearest row).
detailed_placement -max_displacement {1500 200}
global_connect
check_placement -verbose
write_db $out/5_0_shift.odb
