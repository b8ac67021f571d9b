# Threshold flavours of the standard cells in a database or netlist (openroad -exit -no_init scripts/vt_share.tcl)
source flow/libraries.tcl

set design [expr {[info exists ::env(VT_DESIGN)] && $::env(VT_DESIGN) ne "" ? $::env(VT_DESIGN) : "$out/6_final.odb"}]
set slvt_limit 32.0

if {![file exists $design]} {
  puts "vt share: FAIL, $design is missing"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $design
  link_design algenib_cls
}

# Taps, fill and decaps are physical only; macros are not standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
set left_out [dict create]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name]} {
    dict incr left_out [regsub {_ASAP7_75t_\w+$} $name ""]
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { lappend unknown $name }
  }
}
if {[llength $unknown]} {
  puts "vt share: FAIL, cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "vt share: FAIL, no standard cells in $design"
  exit 1
}
puts [format "vt share: %s, %d standard cells" [file tail $design] $total]
foreach flavour {LVT RVT SLVT} {
  puts [format "  %-5s %7d  %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts "  left out: [join [lmap {kind count} $left_out {format "%s %d" $kind $count}] {, }]"
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $slvt_limit} {
  puts [format "vt share: FAIL, SLVT %.1f%% is over %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "vt share: passed, SLVT %.1f%% of at most %.0f%%" $share $slvt_limit]
