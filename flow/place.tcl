# Placement at the slow corner: global placement, repairs with ideal clocks, detailed placement (openroad -exit flow/place.tcl)
source flow/libraries.tcl
source flow/settings.tcl
source flow/ports.tcl

read_db $out/2_3_pdn.odb
read_corner_libs SS
read_sdc sdc/func.sdc
set_thread_count 4

# Parasitics estimate and layers
# Clock wires are estimated on M5, whose resistance is well below the platform's average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Synthesis buffers removed
# abc strings its fan-out buffers into chains (nine BUFx2 of fan-out ten in a row on the
# engine's build_position, 430 ps at SS in run20), so they are taken out here and
# repair_design buffers those nets again after placement. Buffers next to a port stay:
# without them the 16 scan_out ports shared the tie-low net, and stitching the chains
# cut every load off that net (run23).
set block [ord::get_db_block]
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} continue
  lappend synthesis_buffers [$inst getName]
}
remove_buffers {*}$synthesis_buffers

# Global placement
# Timing-driven placement ran for over an hour at this size, so timing is left to the
# repairs that follow.
global_placement -density $place_density -pad_left 1 -pad_right 1

# APB registers gathered
# The placer pulled a few APB-tree registers up to 180 um from the others, towards the
# core logic that they feed, and their leaf of the small APB tree reached 157 ps of clock
# slew at TT (run20). Every register of that tree more than 40 um from the median
# goes to the median, and detailed placement finds it a legal site; the paths into the
# core are crossings with a whole core period.
set apb_registers {}
foreach pin [[[[$block findInst u_apb_clock_mux.u_mux] findITerm Y] getNet] getITerms] {
  if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} {
    lappend apb_registers [$pin getInst]
  }
}
set xs [lsort -integer [lmap inst $apb_registers { lindex [$inst getLocation] 0 }]]
set ys [lsort -integer [lmap inst $apb_registers { lindex [$inst getLocation] 1 }]]
set median_x [lindex $xs [expr {[llength $xs] / 2}]]
set median_y [lindex $ys [expr {[llength $ys] / 2}]]
set gathered 0
foreach inst $apb_registers {
  lassign [$inst getLocation] x y
  if {abs($x - $median_x) + abs($y - $median_y) > 40 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $median_x $median_y
    incr gathered
  }
}
puts "APB registers: [llength $apb_registers], $gathered gathered to ([expr {$median_x / 1000.0}], [expr {$median_y / 1000.0}])"

# Scan chains by location
source flow/scan_stitch.tcl

# A buffer at each port, beside its pin
# Synthesis left most ports straight on logic, and the repairs buffered only some of
# them: 26 ports had no buffer at sign-off (run23). Stitching puts scan_in on the first
# flop and the last flop's output on scan_out. The buffers come after global placement,
# which then places the same netlist as in run23; added before it, they changed its
# result, and one flop found no legal site (run24's first attempt).
buffer_bare_ports 1

# Tie cells beside their loads
# Synthesis leaves one tie cell of each kind, and the TIELO drove 925 inputs with 14 ns of
# slew at sign-off (run15).
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Slew, capacitance and fanout, then setup with ideal clocks
# scan_en is held at 0 in func, and repair_design leaves a constant net alone, so it is
# freed for this step to get its net to every scan flop buffered for shift.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes

# Legal rows, then a second setup pass on what legalization lost
# Global placement stops at 19% overflow here (it diverges and goes back to its best
# iteration, run23 and run24), and with the default reach of 500 sites and 100 rows one
# flop found no site (u_pdr3.rdata[70], DPL-0036 in run24's first attempt), so the
# legalizer reaches as far as in the later repairs.
detailed_placement -max_displacement {1500 200}
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
detailed_placement -max_displacement {1500 200}
optimize_mirroring

# Supply pins of the buffers and resized cells that the repairs added
global_connect
check_placement -verbose
write_db $out/3_place.odb
write_def $out/3_place.def

# Timing at the slow corner
estimate_parasitics -placement
set report $out/3_place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == thermal_droop_sensor" *] -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
