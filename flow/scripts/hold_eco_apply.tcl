# HOLD ECO, SECOND SESSION
# Sets the masters that hold_eco.tcl chose (5_hold_eco_swaps.txt: instance, old master, new master) on a fresh
# copy of 5_route_repaired.odb and writes 5_route.odb. It runs in a session of its own, with no extraction,
# because extract_parasitics drops the router's patches from the database in memory: written from the first
# session, run r19's database lost them and failed sign-off's routing and layout checks. Each new master must be
# a twin of the old one (outline, pin shapes and routing-layer obstructions), so that no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_repaired.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc master_geometry {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} { lappend shapes [$mterm getName] via [[$box getTechVia] getName] [$box xMin] [$box yMin]; continue }
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box isVia]} { lappend shapes obs via [[$box getTechVia] getName] [$box xMin] [$box yMin]; continue }
    set layer [$box getTechLayer]
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend shapes obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

set stream [open $::env(RESULTS_DIR)/5_hold_eco_swaps.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set count 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "Hold ECO apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $old_name} {
    error "Hold ECO apply: $name is [[$inst getMaster] getName], not $old_name"
  }
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} { error "Hold ECO apply: no master $new_name" }
  if {[master_geometry $new] ne [master_geometry [$inst getMaster]]} {
    error "Hold ECO apply: $new_name is not a twin of $old_name"
  }
  if {![$inst swapMaster $new]} { error "Hold ECO apply: swap of $name to $new_name refused" }
  incr count
}
puts "Hold ECO apply: $count masters set"
if {![design_is_routed]} {
  error "Design has unrouted nets after the hold ECO."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
