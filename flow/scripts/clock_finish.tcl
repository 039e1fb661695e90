set block [ord::get_db_block]

# MACRO CLOCK PINS ON THEIR GATE'S TREE
# Below each gate, the tree's buffers lead to leaf nets. Each macro clock pin joins the leaf net whose driver
# is nearest to the pin.
proc leaf_nets {net} {
  set leaves {}
  set branches {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [$output getNet]
        }
      }
    }
  }
  if {[llength $branches] < [llength [$net getITerms]] - 1} {
    lappend leaves $net
  }
  foreach branch $branches {
    lappend leaves {*}[leaf_nets $branch]
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Macro clock pin %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS WITH THE TREE
# The flow SDC is read again with the tree built, so that the port delays count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose

# TRUNK RULE
# The nets from the root muxes through the tree's upper buffers to every regional gate get double spacing. The
# kit's width tables allow no double width (0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and M7), and
# a 0.048 um trunk on M5 left rectangle-only markers that the router could not clear.
create_ndr -name trunk_2s -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch -exact $trunk $net] < 0} {
    lappend trunk $net
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}
foreach net $trunk {
  assign_ndr -ndr trunk_2s -net [$net getName]
}
puts "Trunk nets under double spacing: [llength $trunk]"
