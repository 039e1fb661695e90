source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_shift.tcl]
load_design 5_route_unrepaired.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_seconds [clock seconds]

# EXTRACTION
# ASAP7 has one set of extraction rules, and each corner reads the SPEF on its own. Read once for several
# corners, the fast corner's hold came out 6 ps off sign-off's.
define_process_corner -ext_model_index 0 X

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts "Endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  puts "Pins over the slew limit [sta::max_slew_violation_count],\
    over the capacitance limit [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
}

# Master, location, orientation and connections of every instance, to find what the repair touched
proc instance_signatures {block} {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
    dict set signatures [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
  }
  return $signatures
}

extract_corners $::env(OBJECTS_DIR)/route_repair_before.spef
report_corners "before repair"

# REPAIR
# Fill is taken out so that new and resized cells find room. Unchanged nets keep their extracted parasitics.
# Nets that repair changes are estimated from placement, because buffering on the global routes of a routed
# database stops with RSZ-0074 (a route that reaches only some of the net's pins).
remove_fillers
set before [instance_signatures $block]

global_route -start_incremental
est::set_parasitics_src placement

# Setup is repaired 50 ps beyond zero, because every signal net is routed again below, and runs r07 and r08
# lost 33 and 37 ps there. Slew and capacitance are repaired again with 20% to spare, as the timing repair can
# load a net past its limit and the new routes differ from the estimate. On run r08 the re-route took pins from
# below the limit to 5% over it.
repair_design_helper
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
repair_design -slew_margin 20 -cap_margin 20 -verbose

# SLEW ON EXTRACTED PARASITICS
# Nets within 15% of the limit on their extracted parasitics have their drivers sized up, in up to three rounds,
# and a net that is still over gets a repeater (route_slew.tcl). The tighter limit holds only in this session.
source [file join [file dirname [info script]] route_slew.tcl]
set_max_transition [expr {0.85 * 320}] [current_design]
size_slew_drivers $block 3
puts "Slew repeaters: [insert_slew_repeaters $block]"
set_max_transition 320 [current_design]
report_corners "after setup and slew repair, changed nets estimated"

# HOLD IN BOTH MODES
# Hold is repaired last, to ROUTE_HOLD_MARGIN, since the slew repair's faster drivers took fast-corner hold from
# 13.0 to 5.7 ps when it ran after the hold repair (run r18's first repair). Routing moves the shift-mode hold that the tree stage repaired
# on placement parasitics (run r11 ended at 3.7 ps at SS on a crossing into a synchronizer), so shift mode is
# repaired here too, under the tree stage's probe clock. A last design repair mends any pin that a hold buffer
# loads past its limit.
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
open_shift_probe
repair_shift_hold $::env(ROUTE_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_corners "after repair, changed nets estimated"

# LEGALIZATION OF CHANGED CELLS
# Cells with their old master stay where they are, so that detailed placement moves only new and resized
# cells. The lock is taken off again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, removed, resized, moved or reconnected instance is marked, before and after the change,
# and the incremental global route gives it new guides.
set after [instance_signatures $block]
set changed [dict create]
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  foreach {pin net_name} [lindex $signature 3] { dict set changed $net_name 1 }
  if {[dict exists $before $name]} {
    foreach {pin net_name} [lindex [dict get $before $name] 3] { dict set changed $net_name 1 }
  }
}
dict for {name signature} $before {
  if {[dict exists $after $name]} continue
  foreach {pin net_name} [lindex $signature 3] { dict set changed $net_name 1 }
}
set added 0
set modified 0
dict for {name signature} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $signature} {
    incr modified
  }
}
set removed [expr {[dict size $before] - [dict size $after] + $added}]
puts "Instances added: $added, changed or moved: $modified, removed: $removed"
puts "Nets with changed pins: [dict size $changed]"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Every signal net is routed again on its guide. With the old wires kept on the unchanged nets, the router's
# first iteration grew by about 1 GB for each percent of the die (30 GB at 22%), and with the guides of those
# nets taken away it grew alike. The clock nets keep their non-default rules.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "Wires taken off: $destroyed nets"

# DETAILED ROUTING
set drc_report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

detailed_route {*}$route_args

# The platform names no diode cell, so antennas are only reported here, as after the flow's own routing.
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log

set violations [route_violations $drc_report]
puts "Router violations after repair: $violations"
if {$violations > 0} {
  error "Detailed route after repair left $violations violations, see $drc_report"
}
if {![design_is_routed]} {
  error "Design has unrouted nets after repair."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# CHECK ON FRESH PARASITICS
extract_corners $::env(OBJECTS_DIR)/route_repair_after.spef
report_corners "after repair and routing"
open_shift_probe
repair_shift_hold 0 1
report_design_area

set stream [open /proc/self/status]
regexp -line {^VmHWM:\s*(\d+)} [read $stream] -> peak_kb
close $stream
puts [format "Route repair: %d s, peak memory %.1f GB" [expr {[clock seconds] - $start_seconds}] \
  [expr {$peak_kb / 1048576.0}]]
