# Synthesis of algenib_cls to ASAP7 at the slow corner (yosys -c flow/synth.tcl)
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_BUILD)
file mkdir $out

# Libraries, slow corner
# Flops map from the LVT library alone; abc picks each gate's Vt from all three.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib views/thermal_droop_sensor_ss.lib]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
# The clock gate and clock mux wrappers are replaced by kit cells, the sensor is a black box.
read_slang --top algenib_cls --keep-hierarchy --ignore-assertions \
  --blackboxed-module thermal_droop_sensor {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top algenib_cls

# Generic synthesis with the units kept apart
# No adder map: the kit's FAx1 and HAxp5 are slow, so adders become Kogge-Stone gates.
# State machines keep their RTL encoding. Recoded ones (sdf_step, pdr_source, command,
# modify_change went one-hot) leave the sign-off rtl check with registers it cannot match.
synth -top algenib_cls -nofsm -run :fine
synth -top algenib_cls -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
renames -wire
opt -purge

# Flops, then logic for 1000 ps
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
# Four BUFx2 inputs of load
puts $constraints "set_load 3.898"
close $constraints

# The N4 parser and the APB bridge map with abc's own script, which leans to area. Every
# other unit keeps the speed script. On the update engine the area script saved 4,100 cells,
# but 1,750 of its own endpoints then failed after placement, by up to 97 ps. On core_regs
# it added cells.
select -set area_units n4_parser$* apb_bridge$*
abc {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D 1000 @area_units
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D 1000 @area_units %n
splitnets
opt_clean -purge

# Cells per unit, counted before the hierarchy goes
tee -q -o $out/synth_units.txt stat -top algenib_cls {*}$lib_args \
  -liberty $lib_dir/fakeram_256x128.lib -liberty $lib_dir/fakeram_256x64.lib -liberty views/thermal_droop_sensor_ss.lib

# Flat netlist
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $out/synth_stat.txt stat -top algenib_cls {*}$lib_args \
  -liberty $lib_dir/fakeram_256x128.lib -liberty $lib_dir/fakeram_256x64.lib -liberty views/thermal_droop_sensor_ss.lib

# Count by top-level instance and by threshold voltage
set names [split [string trim [tee -q -s result.string select -list algenib_cls/t:*_ASAP7_75t_*]] "\n"]
set by_unit [dict create]
set unit_of [dict create]
foreach name $names {
  set cell [string range $name [string length algenib_cls/] end]
  set path [split [string map {\\ ""} [regsub {^\$flatten} $cell {}]] .]
  set unit [lindex $path 0]
  if {[string match {g_lane*} $unit]} {
    set unit [join [lrange $path 0 1] .]
  }
  if {[llength $path] == 1 || ![string match {[ug]_*} $unit]} {
    set unit (top)
  }
  dict incr by_unit $unit
  dict set unit_of $name $unit
}
set vt_of [dict create]
set by_vt [dict create]
foreach vt {L R SL} {
  set vt_cells [string trim [tee -q -s result.string select -list algenib_cls/t:*_ASAP7_75t_$vt]]
  dict set by_vt $vt 0
  foreach name [split $vt_cells "\n"] {
    if {$name ne ""} {
      dict set vt_of $name $vt
      dict incr by_vt $vt
    }
  }
}
set unit_vt [dict create]
foreach name $names {
  dict incr unit_vt [list [dict get $unit_of $name] [dict get $vt_of $name]]
}
set report [open $out/synth_cells.txt w]
puts $report [format "%-28s %8s %8s %8s %8s %6s" unit cells LVT RVT SLVT SLVT%]
foreach unit [lsort [dict keys $by_unit]] {
  set counts [lmap vt {L R SL} {expr {[dict exists $unit_vt [list $unit $vt]] ? [dict get $unit_vt [list $unit $vt]] : 0}}]
  puts $report [format "%-28s %8d %8d %8d %8d %5.1f%%" $unit [dict get $by_unit $unit] {*}$counts \
    [expr {100.0 * [lindex $counts 2] / [dict get $by_unit $unit]}]]
}
set total [llength $names]
puts $report [format "%-28s %8d %8d %8d %8d %5.1f%%" total $total \
  {*}[lmap vt {L R SL} {dict get $by_vt $vt}] [expr {100.0 * [dict get $by_vt SL] / max($total, 1)}]]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
