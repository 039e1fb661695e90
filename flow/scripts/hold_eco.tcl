# HOLD ECO ON THE REPAIRED, ROUTED DATABASE
# The routed-database repair (route_repair.tcl) repairs hold in both modes to ROUTE_HOLD_MARGIN on estimated
# parasitics for the nets that it changes, and then routes every signal net again. On run r18 that re-route took
# fast-corner hold from 13.0 to 4.6 ps in both modes. This stage times the re-routed database on its extracted
# parasitics and brings hold in both modes back to ROUTE_HOLD_MARGIN by threshold-voltage swaps alone: a cell on
# a short path takes the same cell of a slower flavour (SLVT to LVT or RVT, LVT to RVT). In the kit's LEF the
# flavours of a cell differ only in their implant layer, so no cell moves and no wire changes, and the routed
# database needs no new routing. A hold buffer would need a new route, and the router's incremental pass holds
# the state of every tile that a net to route crosses: on run r18 a route of 23 hold buffers spread over the die
# passed 27 GB at a fifth of its first pass and was stopped. It reads 5_route_repaired.odb and writes the list
# of changed masters, which hold_eco_apply.tcl sets on the database.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_shift.tcl]
load_design 5_route_repaired.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_seconds [clock seconds]
set original_masters [dict create]
foreach inst [$block getInsts] { dict set original_masters [$inst getName] [[$inst getMaster] getName] }
set margin $::env(ROUTE_HOLD_MARGIN)

# A swap must leave at least this much setup slack at SS on every pin of the cell, in ps
set setup_floor 20.0
# Shift-mode swaps are chosen with the probe clock loaded, where functional setup cannot be seen. A cell with
# this much functional setup slack, measured before the probe was opened, is swapped on trust; any other cell's
# functional setup is measured after its swap with the probe closed. Functional setup is checked again at the end.
set shift_setup_floor 60.0

# Each corner reads the SPEF on its own, as in the routed-database repair.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/hold_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/hold_eco.spef
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [ps [sta::worst_slack_scene $corner max]] [ps [sta::worst_slack_scene $corner min]]]
  }
  puts "Endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  puts "Pins over the slew limit [sta::max_slew_violation_count],\
    over the capacitance limit [sta::max_capacitance_violation_count]"
}

# SHIFT MODE PROBE
# The same probe and port delays as repair_shift_hold in clock_shift.tcl, held open while the swaps are chosen.
proc open_probe {} {
  open_shift_probe
  set early_mean [mean_arrival {u_core_clock_mux u_rx_clock_mux u_ring_clock_mux} arrival_min_rise]
  set_clock_groups -name shift_probe -asynchronous -group [get_clocks clk_scan_probe] \
    -group [get_clocks {clk_core clk_rx clk_ring}]
  set_clock_uncertainty -hold $::env(CLOCK_SHIFT_HOLD_UNCERTAINTY_PS) [get_clocks clk_scan_probe]
  set ::shift_inputs [get_ports -quiet {scan_in[*] cap_data[*] cap_valid tap_ready ring_in_data[*] ring_in_frame}]
  set ::shift_outputs [get_ports -quiet {scan_out[*] cap_req cap_lane[*] tap_assign[*] tap_lane[*] tap_valid \
    ring_out_data[*] ring_out_frame}]
  unset_case_analysis [get_ports {scan_in[*]}]
  set_input_delay -add_delay -clock clk_scan_probe -min $early_mean $::shift_inputs
  set_output_delay -add_delay -clock clk_scan_probe -min [expr {-$early_mean}] $::shift_outputs
}

proc close_probe {} {
  unset_input_delay -clock clk_scan_probe $::shift_inputs
  unset_output_delay -clock clk_scan_probe $::shift_outputs
  unset_clock_groups -asynchronous -name shift_probe
  close_shift_probe
}

proc report_probe {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, shift mode probe, %s: hold %.1f ps" $label $corner [ps [sta::worst_slack_scene $corner min]]]
  }
}

# SWAPS
# Outline, pin shapes and routing-layer obstructions of a master. Implant layers, where the flavours differ, are
# left out.
proc master_geometry {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return "" }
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

# The slower flavours of a cell, slowest first, that are twins of it: the same outline, pins and obstructions
proc slower_cells {ref} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $ref -> base flavour]} { return {} }
  if {![dict exists $::twins $ref]} {
    set cells {}
    foreach slower [dict get {SL {R L} L {R} R {}} $flavour] {
      set name ${base}_ASAP7_75t_$slower
      if {![llength [get_lib_cells -quiet */$name]]} continue
      if {[master_geometry $name] ne [master_geometry $ref]} {
        puts "Hold ECO: $name is not a twin of $ref, not used"
        continue
      }
      lappend cells $name
    }
    dict set ::twins $ref $cells
  }
  return [dict get $::twins $ref]
}
set ::twins [dict create]

# The comparison must tell footprints apart: it is run on a pair that differs (BUFx2 and BUFx3, another width and
# other pin shapes) and on a pair of twins, and the stage stops if either answer is wrong.
if {[master_geometry BUFx2_ASAP7_75t_R] eq [master_geometry BUFx3_ASAP7_75t_R] ||
    [master_geometry BUFx2_ASAP7_75t_R] ne [master_geometry BUFx2_ASAP7_75t_L]} {
  error "Hold ECO: the twin comparison does not tell BUFx2 from BUFx3, or BUFx2 from its LVT twin"
}

# Cells are held as timing objects and looked up by their own methods, since their names hold brackets and
# dollar signs that name patterns and the database spell differently. A swap keeps the instance and rebuilds its
# timing arcs, so pins are found again from the instance after each swap.

# A cell may be swapped unless it drives a clock net (tree buffers, clock gates, clock muxes), is a macro, or is
# a register of a synchronizer (the instances of prp_sync and prp_reset_sync are all named u_*_sync), whose
# flavour sets how fast it resolves metastability
proc swappable {inst} {
  if {[string match "u_*_sync.*" [get_full_name $inst]]} { return 0 }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} { return 0 }
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return [llength [slower_cells [get_property $inst ref_name]]]
}

# The endpoint of a path as its cell and pin name, or as a port
proc path_end_point {path_end} {
  set pin [$path_end pin]
  if {[catch {get_cells -quiet -of_objects $pin} inst] || $inst eq ""} {
    return [list port [get_full_name $pin]]
  }
  return [list [lindex $inst 0] [get_property $pin lib_pin_name]]
}

# Cells of a path but the endpoint's own, from the endpoint back to the start (clock cells are refused later)
proc path_cells {path_end} {
  lassign [path_end_point $path_end] end_inst
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[catch {get_cells -quiet -of_objects $pin} inst] || $inst eq ""} continue
    set inst [lindex $inst 0]
    if {$inst eq $end_inst || [lsearch -exact $cells $inst] >= 0} continue
    lappend cells $inst
  }
  return $cells
}

# Worst setup slack on the cell's pins, in ps (a pin on no timed path counts as unlimited)
proc cell_setup_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Hold slack at an endpoint, in ps
proc end_hold_slack {end_point} {
  lassign $end_point inst pin_name
  if {$inst eq "port"} {
    set object [get_ports -quiet $pin_name]
  } else {
    set object ""
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq $pin_name} { set object $pin }
    }
  }
  if {$object eq "" || [catch {get_property $object slack_min} slack] || ![string is double -strict $slack]} {
    return 1e6
  }
  return $slack
}

proc worst_hold {} {
  set worst 1e6
  foreach corner $::env(CORNERS) { set worst [expr {min($worst, [ps [sta::worst_slack_scene $corner min]])}] }
  return $worst
}

set ::swaps {}

# One round over the endpoints below the margin. Each cell of an endpoint's worst path is tried with each slower
# flavour. A swap is kept if the endpoint's hold slack rose, the worst hold slack of the mode fell no lower, and
# the cell kept setup_floor of functional setup slack. In shift mode, allowed holds the functional setup slack of
# the candidates, measured before the probe was opened.
proc swap_round {mode allowed} {
  set margin $::env(ROUTE_HOLD_MARGIN)
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [path_end_point $path_end] [path_cells $path_end]]
  }
  set kept 0
  set tried 0
  foreach end $ends {
    lassign $end end_point insts
    set end_name [join $end_point /]
    if {[lindex $end_point 0] ne "port"} {
      set end_name [get_full_name [lindex $end_point 0]]/[lindex $end_point 1]
    }
    set end_kept $kept
    foreach inst $insts {
      if {[end_hold_slack $end_point] >= $margin} break
      if {![swappable $inst]} continue
      set inst_name [get_full_name $inst]
      set original [get_property $inst ref_name]
      foreach lib_cell [slower_cells $original] {
        incr tried
        set end_before [end_hold_slack $end_point]
        set worst_before [worst_hold]
        replace_cell $inst [lindex [get_lib_cells */$lib_cell] 0]
        set ok [expr {[end_hold_slack $end_point] > $end_before + 0.05 && [worst_hold] >= min($worst_before, $margin)}]
        if {$ok && $mode eq "func"} {
          set ok [expr {[cell_setup_slack $inst] >= $::setup_floor}]
        } elseif {$ok && (![dict exists $allowed $inst_name] || [dict get $allowed $inst_name] < $::shift_setup_floor)} {
          # Too little functional setup slack to take on trust: the probe is closed to measure it after the swap
          close_probe
          set ok [expr {[cell_setup_slack $inst] >= $::setup_floor}]
          open_probe
        }
        if {$ok} {
          lappend ::swaps [list $mode $inst $original $lib_cell $end_name]
          puts [format "Hold ECO %s: %s %s -> %s, endpoint %s %.1f -> %.1f ps" $mode $inst_name $original \
            $lib_cell $end_name $end_before [end_hold_slack $end_point]]
          incr kept
          break
        }
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
      }
    }
    if {$kept == $end_kept} {
      set cells {}
      foreach inst $insts { lappend cells "[get_full_name $inst] ([get_property $inst ref_name])" }
      puts [format "Hold ECO %s: no swap for endpoint %s at %.1f ps, path cells %s" $mode $end_name \
        [end_hold_slack $end_point] [join $cells ", "]]
    }
  }
  puts "Hold ECO $mode round: [llength $ends] endpoints below $margin ps, $tried swaps tried, $kept kept"
  return $kept
}

# Cells on the shift-mode paths below the margin, by name, with their functional setup slack
proc shift_candidates {} {
  open_probe
  set insts {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ROUTE_HOLD_MARGIN) -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend insts {*}[path_cells $path_end]
  }
  close_probe
  set allowed [dict create]
  foreach inst [lsort -unique $insts] {
    dict set allowed [get_full_name $inst] [cell_setup_slack $inst]
  }
  return $allowed
}

report_corners "before hold ECO"
open_probe
report_probe "before hold ECO"
close_probe
set setup_before [ps [sta::worst_slack_scene slow max]]

# CLOCK GATE BALANCE
# The specification limits the spread of the core clock's regional gate outputs to 25 ps at SS, which the
# project's clock check measures (scripts/clock_report.tcl). On run r19 the tree stage left 29.9 ps. The
# earliest gate takes the nearest slower flavour of its own cell, one swap at a time, until the spread is within
# gate_spread_target; a swap that widens the spread is undone and that gate is left. A later gate output delays
# every register below it, so this runs before the hold rounds, and the setup check at the end covers it.
set gate_spread_target 22.0

# The core clock's regional gates; g_capture is on clk_rx and g_ring on clk_ring
proc gate_arrivals {} {
  set arrivals {}
  foreach inst [get_cells -quiet g_*] {
    set name [get_full_name $inst]
    if {![regexp {^g_\w+\.u_icg(_\d+)?$} $name] || [string match g_capture.* $name] || [string match g_ring.* $name]} continue
    set pin [get_pins -of_objects $inst -filter "lib_pin_name==GCLK"]
    lappend arrivals [list $inst [get_property $pin arrival_max_rise]]
  }
  return [lsort -real -index 1 $arrivals]
}

proc gate_spread {arrivals} { expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]} }

set arrivals [gate_arrivals]
puts [format "Clock gates: %d clk_core gate outputs, spread %.1f ps at SS" [llength $arrivals] [gate_spread $arrivals]]
set left {}
set gate_swaps 0
while {[gate_spread $arrivals] > $gate_spread_target} {
  set swapped 0
  foreach entry $arrivals {
    set inst [lindex $entry 0]
    if {[lsearch -exact $left $inst] >= 0} continue
    set original [get_property $inst ref_name]
    set slower [slower_cells $original]
    if {$slower eq ""} { lappend left $inst; continue }
    set spread_before [gate_spread $arrivals]
    replace_cell $inst [lindex [get_lib_cells */[lindex $slower end]] 0]
    set new_arrivals [gate_arrivals]
    if {[gate_spread $new_arrivals] >= $spread_before} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      lappend left $inst
      continue
    }
    puts [format "Clock gates: %s %s -> %s, spread %.1f -> %.1f ps" [get_full_name $inst] $original \
      [lindex $slower end] $spread_before [gate_spread $new_arrivals]]
    set arrivals $new_arrivals
    set swapped 1
    incr gate_swaps
    break
  }
  if {!$swapped} break
}
puts [format "Clock gates: %d swaps, spread %.1f ps at SS (target %.1f ps)" $gate_swaps [gate_spread $arrivals] \
  $gate_spread_target]
report_corners "after the clock gate balance"

for {set round 1} {$round <= 4} {incr round} {
  set kept [swap_round func {}]
  set allowed [shift_candidates]
  open_probe
  incr kept [swap_round shift $allowed]
  close_probe
  if {$kept == 0} break
}

# A shift-mode swap that left a cell below setup_floor in functional mode is undone
set undone 0
foreach swap $::swaps {
  lassign $swap mode inst original lib_cell end_name
  if {$mode ne "shift" || [cell_setup_slack $inst] >= $setup_floor} continue
  replace_cell $inst [lindex [get_lib_cells */$original] 0]
  puts "Hold ECO: shift swap of [get_full_name $inst] undone for functional setup"
  incr undone
}

puts "Hold ECO: [expr {[llength $::swaps] - $undone}] cells swapped, $undone shift swaps undone"
report_corners "after hold ECO"
open_probe
report_probe "after hold ECO"
close_probe
# Functional setup may not fall below its value before the stage (or setup_floor, if that is lower), with 0.1 ps
# for the rounding of arrival sums, nor below zero
set setup_after [ps [sta::worst_slack_scene slow max]]
if {$setup_after < min($setup_before, $setup_floor) - 0.1 || $setup_after < 0} {
  error [format "Hold ECO took functional setup from %.2f to %.2f ps" $setup_before $setup_after]
}
puts [format "Hold ECO: functional setup at SS %.2f ps before, %.2f ps after" $setup_before $setup_after]
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# SWAP LIST
# extract_parasitics drops the router's patches from the database in memory, so this session does not write the
# database. It writes the masters that changed, and hold_eco_apply.tcl sets them on a fresh copy of
# 5_route_repaired.odb and writes 5_route.odb.
set swap_file $::env(RESULTS_DIR)/5_hold_eco_swaps.txt
set stream [open $swap_file w]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_masters $name]} {
    error "Hold ECO: $name is new; the stage may only change masters"
  }
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $original_masters $name]} continue
  puts $stream [list $name [dict get $original_masters $name] $master]
  incr changed
}
close $stream
if {[llength [$block getInsts]] != [dict size $original_masters]} {
  error "Hold ECO: the number of instances changed"
}
puts "Hold ECO: $changed masters changed, listed in $swap_file"

set stream [open /proc/self/status]
regexp -line {^VmHWM:\s*(\d+)} [read $stream] -> peak_kb
close $stream
puts [format "Hold ECO: %d s, peak memory %.1f GB" [expr {[clock seconds] - $start_seconds}] \
  [expr {$peak_kb / 1048576.0}]]
