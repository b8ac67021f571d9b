# Read-back of the hand-off views in the tools that take them
# (HANDOFF_SIDE=lef|flat|model HANDOFF_CORNER=SS HANDOFF_DIR=... sta|openroad -exit scripts/handoff_readback.tcl)
# lef (openroad): the abstract with the kit's technology LEF, every Liberty view.
# flat (sta): the netlist with the corner's SPEF and sdc/func.sdc, and each port's worst slack.
# model (sta): the corner's timing model in a one-instance top with sdc/func.sdc; each port's
# worst slack on the model, written beside the flat figures for scripts/handoff_compare.py.
set folder $::env(HANDOFF_DIR)
set side $::env(HANDOFF_SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc fail {message} {
  puts "FAIL readback: $message"
  exit 1
}

# Ports of the block, from the hand-off netlist: {name direction msb lsb}
proc netlist_ports {file} {
  set channel [open $file]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    }
    if {[regexp {^\s*(wire|assign|[A-Za-z0-9_]+_ASAP7)} $line]} break
  }
  close $channel
  return $ports
}

# Kit, SRAM and sensor views of one corner
proc read_corner {corner} {
  global lib_dir folder
  foreach vt {LVT RVT SLVT} {
    foreach lib [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/$lib
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $folder/sensor/thermal_droop_sensor_[string tolower $corner].lib
}

# Worst setup and hold slack of every data port, and the clock arrival at the registers that
# the SDC references its port delays to
proc port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set channel [open $file w]
  puts $channel "port\tdirection\tclock\tsetup_ps\thold_ps"
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$port in $clock_ports || $direction ni {input output}} continue
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set clock ""
    set slacks {}
    foreach check {max min} {
      set ends [find_timing_paths -path_delay $check $through $object -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend slacks ""
        continue
      }
      set end [lindex $ends 0]
      lappend slacks [format %.2f [expr {[$end slack] * 1e12}]]
      # Ports held only by set_max_delay (the resets) have no clock of their own.
      set launch [get_property $end startpoint_clock]
      if {$check eq "max" && $launch ni {NULL {}}} { set clock [get_name $launch] }
    }
    set line "$port\t$direction\t$clock\t[join $slacks \t]"
    puts $channel $line
  }
  close $channel
}

set ::clock_tree_built 1
switch $side {
  lef {
    # Abstract with the technology
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $folder/algenib_cls.lef
    read_lef $folder/sensor/thermal_droop_sensor.lef
    set master [[ord::get_db] findMaster algenib_cls]
    if {$master eq "NULL"} { fail "algenib_cls.lef holds no macro algenib_cls" }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]

    # Every signal pin at its place in the pin order, on its edge and layer
    set channel [open $folder/algenib_cls_pin_order.csv]
    set listed 0
    while {[gets $channel line] >= 0} {
      if {[string match #* $line] || [string match pin,* $line]} continue
      lassign [split $line ,] name direction bits edge layer order position
      set term [$master findMTerm $name]
      if {$term eq "NULL"} { fail "pin $name of the pin order is not in the LEF" }
      set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      set along [expr {$edge in {north south} ? $x : $y}]
      set on_edge [dict get [list north [expr {[$box yMax] == [$master getHeight]}] south [expr {[$box yMin] == 0}] \
        west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == [$master getWidth]}]] $edge]
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer || abs($along - $position) > 0.0005} {
        fail "pin $name: LEF has [[$box getTechLayer] getName] at ($x, $y), the pin order $layer on the $edge edge at $position"
      }
      if {[string tolower [$term getIoType]] ne $direction} { fail "pin $name: LEF direction [$term getIoType], pin order $direction" }
      incr listed
    }
    close $channel

    # Supplies and obstructions
    set supplies {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] }
    }
    if {[lsort $supplies] ne {VDD VDDA VSS}} { fail "LEF supply pins are [lsort $supplies], not VDD VDDA VSS" }
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $covered} { fail "no obstruction over the whole outline on $layer" }
    }
    set ports [netlist_ports $folder/algenib_cls.v]
    set bits 0
    foreach port $ports {
      lassign $port name direction msb lsb
      incr bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
    if {$listed != $bits} { fail "the pin order lists $listed pins, the netlist has $bits port bits" }
    puts [format "readback lef: algenib_cls %.3f x %.3f um, %d signal pins placed as the pin order, supplies %s, M1-M9 obstructed" \
      $width $height $listed [lsort $supplies]]

    # Liberty views: every port of the netlist in each model
    foreach corner {ss tt ff} {
      read_liberty $folder/algenib_cls_$corner.lib
      set cell [get_lib_cells algenib_cls_$corner/algenib_cls]
      if {$cell eq ""} { fail "algenib_cls_$corner.lib has no cell algenib_cls" }
      set missing {}
      foreach port $ports {
        lassign $port name direction msb lsb
        if {[get_lib_pins -quiet algenib_cls_$corner/algenib_cls/$name] eq ""} { lappend missing $name }
      }
      if {[llength $missing]} { fail "algenib_cls_$corner.lib lacks ports $missing" }
      read_liberty $folder/sensor/thermal_droop_sensor_$corner.lib
      puts "readback liberty: algenib_cls_$corner.lib and thermal_droop_sensor_$corner.lib read, [llength $ports] ports of the netlist in the model"
    }
  }

  flat {
    set corner $::env(HANDOFF_CORNER)
    set suffix [string tolower $corner]
    set spef $folder/spef/algenib_cls_$suffix.spef
    read_corner $corner
    read_verilog $folder/algenib_cls.v
    link_design algenib_cls
    read_spef $spef
    read_sdc $folder/sdc/func.sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
    read_spef $spef

    # Every driver with a load has its parasitics; the unread inputs and SRAM outputs have none.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      fail "cannot read report_parasitic_annotation: $report"
    }
    set loaded {}
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } else {
        fail "unannotated driver $name is neither a port nor a pin"
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
    }
    if {$partial || [llength $loaded]} { fail "$partial partially annotated drivers, unannotated with loads: $loaded" }
    puts "readback flat $corner: every loaded driver annotated ($unannotated drivers without a load unannotated)"
    port_slacks $folder/readback/flat_$suffix.tsv
    set channel [open $folder/readback/reference_$suffix.tsv w]
    puts $channel "clock\tpin\tearly_ps\tlate_ps"
    foreach {key pin} [array get ::clock_arrival::chosen] {
      lassign [split $key ,] clock label
      set times {}
      foreach check {min max} {
        dict for {edge time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $check] {
          if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} { lappend times [expr {$time * 1e12}] }
        }
      }
      puts $channel [format "%s\t%s\t%.2f\t%.2f" $clock $label {*}$times]
    }
    close $channel
    puts "readback flat $corner: netlist, SPEF and SDC read"
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    set suffix [string tolower $corner]
    read_corner $corner
    read_liberty $folder/algenib_cls_$suffix.lib

    # One instance of the model, each pin on a port of the same name
    set wrapper $folder/readback/top_$suffix.v
    set channel [open $wrapper w]
    set ports [netlist_ports $folder/algenib_cls.v]
    puts $channel "module handoff_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
      lassign $port name direction msb lsb
      puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $channel "  algenib_cls u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design handoff_top
    read_sdc $folder/sdc/func.sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
    # The models carry the block's own derates, so the instance is not derated again.
    set model [get_lib_cells algenib_cls_$suffix/algenib_cls]
    set_timing_derate -early 1.0 -cell_delay $model
    set_timing_derate -late 1.0 -cell_delay $model
    port_slacks $folder/readback/model_$suffix.tsv

    # The clock's arrival at the model's pin, from which the port delays count here
    set channel [open $folder/readback/model_reference_$suffix.tsv w]
    puts $channel "clock\tpin\tearly_ps\tlate_ps"
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set pin [get_pins u_block/$name]
      set times {}
      foreach check {min max} {
        dict for {edge time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $check] {
          if {[lindex $edge 0] eq $name && [lindex $edge 2] eq "rise"} { lappend times [expr {$time * 1e12}] }
        }
      }
      if {[llength $times] != 2} { fail "no arrival of $name at u_block/$name" }
      puts $channel [format "%s\t%s\t%.2f\t%.2f" $name u_block/$name {*}$times]
    }
    close $channel
    puts "readback model $corner: algenib_cls_$suffix.lib timed in a one-instance top"
  }
}
