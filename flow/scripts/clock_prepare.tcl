set block [ord::get_db_block]

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is built on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# ROOT MUXES AT THE CLOCK PINS
# Each root mux, and any buffer that repair put between the pin and the mux, moves to the clock pin, so that
# the trunk starts at the pin. They are fixed there below, because the tree builder otherwise moves a root
# driver to the middle of its sinks and leaves a long wire from the pin.
set core [$block getCoreArea]
set fixed {}
foreach {port mux} {clk_core u_core_clock_mux clk_rx u_rx_clock_mux clk_ring u_ring_clock_mux} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        lappend fixed $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  foreach cell {u_select u_select_invert} {
    set inst [$block findInst $mux.$cell]
    $inst setLocation $x $y
    lappend fixed $inst
  }
}

# GATE SITES
# Each regional gate goes to the centroid of its sinks, and its enable flop beside it, so that the local tree
# is short and the last hop of the enable is a few microns.
set sites {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $gate setLocation $x $y
  set name [lindex [split [$gate getName] .] 0]
  foreach flop [$block getInsts] {
    if {[string match "${name}_enable_q*" [$flop getName]]} {
      $flop setLocation [expr {$x - [[$flop getMaster] getWidth]}] $y
    }
  }
  lappend sites [format "%-12s %4d sinks  site (%.1f, %.1f)" $name $count \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "Regional gate sites:"
puts [join [lsort $sites] \n]
detailed_placement

# The tree builder would also move the gates, away from their enable flops. Roots and gates are fixed once
# they are legal.
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} { lappend fixed $gate }
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the flops of the same gate.
# Their clock pins are taken off here and joined to the nearest leaf net of their own gate's tree after it is
# built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
