# Abstract, netlists and pin order of the final database (HANDOFF_DIR=... openroad -exit scripts/handoff_views.tcl)
source flow/libraries.tcl

set folder $::env(HANDOFF_DIR)
read_db $out/6_final.odb

# Abstract
# Obstructions cover every layer that the block uses over its whole outline, so that the
# chip routes over the block only above M9.
write_abstract_lef -bloat_occupied_layers $folder/algenib_cls.lef

# The tool draws each layer's obstruction over the box of that layer's shapes, which leaves a
# strip along the east and south edges open (1.08 um on run26), so every one is widened to the
# outline.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set outline [format "RECT 0 0 %.3f %.3f ;" [expr {[[$block getDieArea] xMax] / double($micron)}] \
  [expr {[[$block getDieArea] yMax] / double($micron)}]]
set channel [open $folder/algenib_cls.lef]
set lines [split [read $channel] \n]
close $channel
set inside 0
set widened 0
set abstract {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
  if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$outline"
    incr widened
  }
  lappend abstract $line
}
set channel [open $folder/algenib_cls.lef w]
puts -nonewline $channel [join $abstract \n]
close $channel
puts "handoff_views: $widened obstructions widened to the outline"

# Netlists, fill left out as in the flow's netlist
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fill_cells $folder/algenib_cls.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $folder/algenib_cls_pwr.v

set ::env(PIN_ORDER) $folder/algenib_cls_pin_order.csv
source scripts/pin_order.tcl
