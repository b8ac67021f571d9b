# Longest M1 rail stretch without a via stack (RAIL_DB=odb RAIL_LIMIT=um openroad -exit scripts/rail_feed.tcl)
read_db $env(RAIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $env(RAIL_LIMIT)

# A rail end is fed from one side only, so its stretch counts double
set stretches {}
foreach net_name {VDD VSS} {
  set rails {}
  set feeds [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set tech_via [$box getTechVia]
        set name [expr {$tech_via ne "NULL" ? [$tech_via getName] : [[$box getBlockVia] getName]}]
        if {[string match via1_2* $name]} {
          dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {![llength $rails]} { error "rail_feed: no M1 rail on $net_name" }
  foreach rail $rails {
    lassign $rail y west east
    set points [list $west $east]
    if {[dict exists $feeds $y]} {
      foreach x [dict get $feeds $y] {
        if {$x >= $west && $x <= $east} { lappend points $x }
      }
    }
    set points [lsort -integer $points]
    set last [expr {[llength $points] - 1}]
    for {set i 1} {$i <= $last} {incr i} {
      set start [lindex $points [expr {$i - 1}]]
      set stretch [expr {([lindex $points $i] - $start) / double($dbu)}]
      if {$i == 1 || $i == $last} { set stretch [expr {2 * $stretch}] }
      lappend stretches [list $stretch $net_name [expr {$y / double($dbu)}] [expr {$start / double($dbu)}]]
    }
  }
}

set stretches [lsort -real -decreasing -index 0 $stretches]
set over [llength [lmap stretch $stretches {expr {[lindex $stretch 0] > $limit ? 1 : [continue]}}]]
lassign [lindex $stretches 0] worst net y x
puts [format "rail feed: longest stretch %.2f um (%s rail at y %.3f from x %.3f), %d over %.1f um: %s" \
  $worst $net $y $x $over $limit [expr {$over ? "FAIL" : "PASS"}]]
if {$over} { exit 1 }
