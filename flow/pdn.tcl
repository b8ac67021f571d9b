# Power grid: M1 rails, M5 and M6 straps, M7 to M9 mesh, VDDA to the sensor (openroad -exit flow/pdn.tcl)
source flow/libraries.tcl

read_db $out/2_2_scan.odb
set block [ord::get_db_block]

# Supply nets
# The sensor's analog supply has its own net and bump.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {.*} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1, straps on M5 and M6 every 10.8 um, and the mesh on M7 to M9 at a
# quarter and a half of the 50 um bump pitch.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 6.0

# Top VDD strap on M6
# The pattern's last VDD strap on M6 is 10.8 um below the core's top edge, which leaves
# the top rows and the upper half of the FAR macros on M5 alone. One more VDD strap
# under the top M8 VDD strap (centre 8.4 um into its 25 um pattern) closes the gap.
# Placed any higher, it would pull the M7 VDD straps up under the north pins.
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -nets VDD -number_of_straps 1 \
  -offset [expr {8.4 + 25.0 * floor(($core_height - 9.2) / 25.0)}]

# Strap pairs at SRAM halo edges
# A row that stops at an SRAM's halo has its rails fed from one end only, and cts.tcl
# places the SRAM clock buffers (about 19 uW each) at that end. A pair of M5 straps
# 0.1 um outside the halo feeds that end. The offset is the centre of the pair's VSS strap.
set sram_halo 2.0
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_starts {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu) - $sram_halo}]
  set east [expr {[$box xMax] / double($dbu) + $sram_halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {abs([$row_box xMax] / double($dbu) - $west) < 0.1} { lappend pair_starts [expr {$west - 0.1 - 0.312}] }
    if {abs([$row_box xMin] / double($dbu) - $east) < 0.1} { lappend pair_starts [expr {$east + 0.1}] }
  }
}
foreach start [lsort -real -unique $pair_starts] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
    -offset [expr {$start + 0.06 - $core_x}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# Each SRAM takes its M4 supply stripes up on three M5 strap pairs over the half away
# from its pins. The pin side keeps one pair, so the pin nets can climb over it.
# The south halo is 1.8 um because at 2.0 um the via to the VSS rail of the last row
# under the FAR macros touches the halo and is dropped, which left that rail fed only
# where a strap passes the macros (18 mV in run20).
foreach {orient back pin_side} {R0 9.0 3.0 MY 0.6 12.8} {
  define_pdn_grid -name sram_$orient -voltage_domains CORE -macro -orient $orient \
    -cells {fakeram_256x128 fakeram_256x64} -halo [list $sram_halo 1.8 $sram_halo $sram_halo] -grid_over_boundary
  add_pdn_stripe -grid sram_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $back -number_of_straps 3
  add_pdn_stripe -grid sram_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 10.0 -offset $pin_side -number_of_straps 1
  add_pdn_connect -grid sram_$orient -layers {M4 M5}
  add_pdn_connect -grid sram_$orient -layers {M5 M6}
}

# Sensor grid
# VDD and VSS M8 strap pairs every 4.8 um over the sensor reach its M7 pins.
set sensor [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "thermal_droop_sensor" ? $inst : [continue]}
}] 0]
# Its south and north halo edges are drawn back to the middle of a row. An edge just above a
# rail drops that rail's via stacks under the sensor (run30: 32 um of a VDD rail fed from its
# ends, 2.67% of drop).
set sensor_box [$sensor getBBox]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set south_offset [expr {fmod([$sensor_box yMin] / double($dbu) - 4.0 - $core_y, 0.27)}]
set north_offset [expr {fmod([$sensor_box yMax] / double($dbu) + 4.0 - $core_y, 0.27)}]
set south_halo [expr {4.0 - fmod(0.135 - $south_offset + 0.27, 0.27)}]
set north_halo [expr {4.0 - fmod($north_offset - 0.135 + 0.27, 0.27)}]
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_droop_sensor \
  -halo [list 4.0 $south_halo 4.0 $north_halo] -grid_over_boundary
add_pdn_stripe -grid sensor -layer M8 -width 0.8 -spacing 0.4 -pitch 4.8 -offset 1.0
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

# Rail vias
# pdngen gives the end cuts of the M1-M2 rail vias only the 5 nm M2 end cap of the V2
# array above, and the deck holds such a cut and a diagonal V1 on the next M2 track to
# the 30 nm corner rule (V1.S.3). With a 10 nm M2 enclosure the 27 nm rule applies, which
# the 28.5 nm diagonal meets. The kit value is put back after pdngen, so the router and
# the signal vias keep the kit rule.
set rail_via_rule [[[ord::get_db] getTech] findViaGenerateRule M2_M1]
foreach index {0 1 2} {
  set layer_rule [$rail_via_rule getViaLayerRule $index]
  if {[[$layer_rule getLayer] getName] eq "M2"} {
    set rail_via_m2 $layer_rule
  }
}
set kit_enclosure [$rail_via_m2 getEnclosure]
$rail_via_m2 setEnclosure [expr {round(0.010 * $dbu)}] 0

pdngen

$rail_via_m2 setEnclosure {*}$kit_enclosure

# VDDA
# pdngen puts every net of a domain on every strap, so VDDA is drawn here: an M9
# strap over the sensor's VDDA pin, where its bump lands, joined to the pin by M8
# pads in the gaps between the VDD and VSS pairs. The strap is the net's block pin.
set tech [[ord::get_db] getTech]
set analog [$block findNet VDDA]
$analog setSpecial
$analog setSigType POWER
set wire [odb::dbSWire_create $analog ROUTED]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]

set pin_rect [[$sensor findITerm VDDA] getBBox]
set pin_center [expr {([$pin_rect xMin] + [$pin_rect xMax]) / 2}]

set strap_half [expr {round(0.8 * $dbu)}]
odb::dbSBox_create $wire $m9 [expr {$pin_center - $strap_half}] [$sensor_box yMin] \
  [expr {$pin_center + $strap_half}] [$sensor_box yMax] STRIPE

set pad_half [expr {round(0.4 * $dbu)}]
for {set pad_y [expr {[$sensor_box yMin] + round(3.6 * $dbu)}]} {$pad_y + round(1.0 * $dbu) <= [$sensor_box yMax]} {incr pad_y [expr {round(4.8 * $dbu)}]} {
  odb::dbSBox_create $wire $m8 [expr {$pin_center - $pad_half}] $pad_y \
    [expr {$pin_center + $pad_half}] [expr {$pad_y + round(1.0 * $dbu)}] STRIPE
  foreach column {-3 -1 1 3} {
    foreach row {2 4 6 8} {
      set x [expr {$pin_center + $column * round(0.039 * $dbu)}]
      set y [expr {$pad_y + $row * round(0.1 * $dbu)}]
      odb::dbSBox_create $wire $via78 $x $y STRIPE
    }
  }
  foreach column {-1 1} {
    foreach row {3 5 7} {
      set x [expr {$pin_center + $column * round(0.114 * $dbu)}]
      set y [expr {$pad_y + $row * round(0.114 * $dbu)}]
      odb::dbSBox_create $wire $via89 $x $y STRIPE
    }
  }
}

# pdngen doesn't see these shapes, so any VDD or VSS strap closer than 0.5 um is an error
set clearance [expr {round(0.5 * $dbu)}]
foreach analog_box [$wire getWires] {
  if {[$analog_box isVia]} continue
  foreach net_name {VDD VSS} {
    foreach supply_wire [[$block findNet $net_name] getSWires] {
      foreach box [$supply_wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne [$analog_box getTechLayer]} continue
        if {[$box xMax] + $clearance > [$analog_box xMin] && [$box xMin] - $clearance < [$analog_box xMax] &&
            [$box yMax] + $clearance > [$analog_box yMin] && [$box yMin] - $clearance < [$analog_box yMax]} {
          error "$net_name strap on [[$box getTechLayer] getName] too close to VDDA at ([$box xMin] [$box yMin])"
        }
      }
    }
  }
}

set bterm [odb::dbBTerm_create $analog VDDA]
$bterm setSigType POWER
$bterm setIoType INOUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $m9 [expr {$pin_center - $strap_half}] [$sensor_box yMin] \
  [expr {$pin_center + $strap_half}] [$sensor_box yMax]
$bpin setPlacementStatus FIRM

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDA

write_db $out/2_3_pdn.odb
