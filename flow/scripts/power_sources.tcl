read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMP SITES
# Rows 50 um apart, sites 25 um apart along a row with VDD and VSS in turn from the west. Both are centred on
# the die and keep at least 10 um from its edges.
proc centred_sites {length pitch} {
  set count [expr {int(floor(($length - 20.0) / $pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $pitch) / 2.0}]
  set sites {}
  for {set index 0} {$index < $count} {incr index} { lappend sites [expr {$first + $index * $pitch}] }
  return $sites
}
set columns [centred_sites [expr {double([$die dx]) / $dbu}] 25.0]
set rows [centred_sites [expr {double([$die dy]) / $dbu}] 50.0]

# LANDINGS
# A bump reaches every M9 strap of its net whose centre line lies within 5 um of the site, over 10 um of the
# strap. Sign-off takes each point as a square of the strap's width, so the points stand one width apart.
set landing 10.0
set output {}
foreach net {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box getDX]) / $dbu}]]
    }
  }
  set straps [lsort -unique $straps]
  set points {}
  for {set index $parity} {$index < [llength $columns]} {incr index 2} {
    set column [lindex $columns $index]
    set reached 0
    foreach strap $straps {
      lassign $strap centre width
      if {abs($centre - $column) > $landing / 2} continue
      incr reached
      set count [expr {int(floor($landing / $width + 1e-9))}]
      foreach row $rows {
        set line {}
        for {set step 0} {$step < $count} {incr step} {
          set y [expr {$row + ($step - ($count - 1) / 2.0) * $width}]
          lappend line [format {["M9", %.3f, %.3f]} $centre $y]
        }
        lappend points [list $centre $row [join $line ", "]]
      }
    }
    if {!$reached} { error "the $net bump site at x [format %.2f $column] reaches no M9 strap of $net" }
  }
  lappend output "sources.$net = \["
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] { lappend output "  [lindex $point 2]," }
  lappend output "\]"
}
set file [open $::env(POWER_SOURCES) w]
puts $file [join $output "\n"]
close $file
