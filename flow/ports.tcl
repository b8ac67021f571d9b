# A buffer at every port that switches
# Sign-off wants a buffer between each switching port and the logic. Placement removes
# the synthesis buffers, and the repairs may remove or bypass buffers later, so each
# stage that can lose one calls this: an input whose net reaches anything but buffer
# inputs, or an output driven by anything but a buffer, gets a BUFx2 (beside the port
# when a location is asked for). buffer_ports would skip inputs under case analysis
# (scan_en and test_mode in func), so insert_buffer serves all of them. The clock ports
# feed the clock muxes and scan_clk's repeaters, and are left to the tree.
proc port_is_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} { return 0 }
    }
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {core_clk pclk scan_clk}} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
    if {![port_is_buffered $bterm]} { lappend bare $bterm }
  }
  return $bare
}

proc buffer_bare_ports {{place 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset 1000
  set added 0
  foreach bterm [bare_ports] {
    set args [list -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_]
    if {$place} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
      lappend args -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    insert_buffer {*}$args
    incr added
  }
  set bare [llength [bare_ports]]
  puts "port buffers added: $added, ports still without one: $bare"
  return $added
}
