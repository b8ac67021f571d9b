# Both modes in one session: the func and shift SDCs, each at SS and FF, as four scenes
# (func_SS, func_FF, shift_SS, shift_FF), so that one repair weighs both modes at once.
# A session may name other corners (the timing ECO adds TT); ::modes_scenes lists them.
# The repairs in separate sessions undid each other: shift hold buffers on the N4 ports
# cost func setup 67 ps at SS (run23).
#
# OpenSTA in this build does not switch back to a mode once another exists (set_mode on
# an existing mode leaves the newest current), so each mode gets its scenes and its SDC
# while it is the newest, and func comes last so that later case-analysis commands act
# on func.
#
# The port-budget script (signoff's sdc.tcl) looks up, by name in the current mode, the clock of every
# path tag that it meets, and the other mode's clocks are not there. While the second SDC
# is read, a clock that the current mode lacks answers with a zero edge time; the script
# keeps only the named clock's latencies, so those entries are dropped unread.

proc modes_corner_files {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach lib [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $lib_dir/$lib
    }
  }
  lappend files views/thermal_droop_sensor_[string tolower $corner].lib
  # The SRAMs have a typical view only.
  lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
  return $files
}

proc read_both_modes {{corners {SS FF}}} {
  set read {}
  set ::modes_scenes {}
  foreach mode {func shift} {
    foreach corner $corners { lappend ::modes_scenes ${mode}_$corner }
  }
  foreach corner $corners {
    foreach file [modes_corner_files $corner] {
      if {$file ni $read} { read_liberty $file; lappend read $file }
    }
  }
  set ::clock_tree_built 1
  foreach mode {shift func} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [modes_corner_files $corner]
    }
    # The script refuses a second input delay with a reference pin on a port; that
    # guard is per session, and the other mode's delays are other objects.
    if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
    read_sdc sdc/$mode.sdc
    if {[info commands ::modes_find_clock] eq ""} {
      rename ::sta::find_clock ::modes_find_clock
      proc ::sta::find_clock {name} {
        set clock [::modes_find_clock $name]
        if {$clock eq "NULL"} { return ::modes_other_clock }
        return $clock
      }
      proc ::modes_other_clock {args} { return 0.0 }
    }
  }
  rename ::sta::find_clock {}
  rename ::modes_find_clock ::sta::find_clock
  if {[sta::cmd_mode_name] ne "func"} { error "modes: func is not the current mode" }
}

# Worst and total slack of each scene, one line each
proc report_scenes {label {channel stdout}} {
  foreach name $::modes_scenes {
    set scene [sta::find_scene $name]
    set line [format "%-8s %-16s" $name $label]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format "  %s worst %8.1f tns %9.1f" [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts $channel $line
  }
}
