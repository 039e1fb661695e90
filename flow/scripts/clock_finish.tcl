source [file join [file dirname [info script]] clock_shift.tcl]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc clock_buffer {master_name name x y net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e9} { return "" }
  return $value
}

proc arrival_range {net} {
  set low 1e30
  set high -1e30
  foreach sink [clock_sinks $net] {
    set value [late_arrival $sink]
    if {$value eq ""} continue
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}

# Buffer between a driver and every load of its net, placed beside the driver
proc delay_behind {net master_name name} {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  clock_buffer $master_name $name [expr {$x + [[$driver getMaster] getWidth]}] $y $net $loads
}

# LEAF BUFFERS IN THE MACRO CHANNELS
# A leaf buffer that lands outside a macro channel drives the flops in it around the macro on M2 and M3 (up to
# 147 ps of slew at the bank channel flops on run r08). A leaf buffer with a macro between it and one of its
# sinks moves to the centroid of its sinks, inside the channel. The other leaf buffers stay where the tree
# builder balanced them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc crosses_macro {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach box $boxes {
    for {set step 1} {$step < 20} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / 20.0}]
      set y [expr {$y0 + ($y1 - $y0) * $step / 20.0}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
  }
  return 0
}
set leaf_moves {}
foreach tap $::tap_nets {
  foreach net [lsort -unique [lmap sink [clock_sinks $tap] {$sink getNet}]] {
    set driver [[$net getFirstOutput] getInst]
    if {![is_tree_cell $driver] || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set driver_point [centre_of [$driver getBBox]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set blocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre_of [$iterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      if {!$blocked} { set blocked [crosses_macro $driver_point [list $x $y] $macro_boxes] }
    }
    if {!$blocked} continue
    set master [$driver getMaster]
    set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    $driver setLocation $x $y
    lappend leaf_moves [list $driver $x $y]
  }
}
detailed_placement
set worst 0.0
foreach move $leaf_moves {
  lassign $move driver x y
  lassign [$driver getLocation] placed_x placed_y
  set worst [expr {max($worst, (abs($placed_x - $x) + abs($placed_y - $y)) / double($::dbu))}]
}
puts [format "Leaf buffers moved into their macro channels: %d, legalized within %.1f um of their sinks' centroid" \
  [llength $leaf_moves] $worst]

# FAR SINKS
# The tree builder can leave a sink on a leaf net whose driver is far away (a bank 7 flop placed beside bank 2,
# 70 um from its leaf buffer, saw 580 ps of slew at global route). A sink more than the given distance from its
# driver moves to the leaf net of the same tap whose driver is nearest, where that driver is nearer by half.
set moved_sinks 0
foreach tap $::tap_nets {
  set sinks [clock_sinks $tap]
  set drivers {}
  foreach net [lsort -unique [lmap sink $sinks {$sink getNet}]] {
    set driver [[$net getFirstOutput] getInst]
    if {[is_tree_cell $driver]} { lappend drivers [list $net {*}[centre_of [$driver getBBox]]] }
  }
  foreach sink $sinks {
    lassign [centre_of [$sink getBBox]] x y
    lassign [centre_of [[[[$sink getNet] getFirstOutput] getInst] getBBox]] own_x own_y
    set own [expr {abs($x - $own_x) + abs($y - $own_y)}]
    if {$own < $::env(CLOCK_SINK_MOVE_UM) * $::dbu} continue
    set best ""
    set best_distance $own
    foreach entry $drivers {
      lassign $entry net driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $own / 2} continue
    $sink disconnect
    $sink connect $best
    incr moved_sinks
  }
}
puts "Far sinks moved to a nearer leaf net: $moved_sinks"

# The tree builder's dummy loads (inverters with no output) balance the load of a leaf net. One left far from
# its driver once a far sink has moved keeps a long wire on the net (471 ps of slew at its input at global
# route), so it is removed.
set removed_loads 0
foreach tap $::tap_nets {
  foreach net [lsort -unique [lmap sink [clock_sinks $tap] {$sink getNet}]] {
    set driver [[$net getFirstOutput] getInst]
    lassign [centre_of [$driver getBBox]] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_cell $inst] || [[$inst findITerm Y] getNet] ne "NULL"} continue
      lassign [centre_of [$inst getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $::env(CLOCK_SINK_MOVE_UM) * $::dbu} continue
      odb::dbInst_destroy $inst
      incr removed_loads
    }
  }
}
puts "Far dummy loads removed: $removed_loads"

# MACRO CLOCK PINS ON THEIR GATE'S TREE
# Each macro clock pin (about 25 fF) gets a buffer of its own beside the pin. The buffer is a sibling of the
# leaf buffers, driven from the net above them whose driver is nearest to the pin, so that it adds no level to
# the macro's path and hangs on no long wire.
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach sink [clock_sinks [$block findNet $root_name]] {
    set leaf_driver [[[$sink getNet] getFirstOutput] getInst]
    if {[string match clk_macro_* [$leaf_driver getName]]} continue
    set net [expr {[is_tree_cell $leaf_driver] ? [[$leaf_driver findITerm A] getNet] : [$sink getNet]}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name "clk_macro_[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [clock_buffer $::env(CLOCK_MACRO_BUFFER) $name $pin_x $pin_y $best {}]
  $iterm connect [[$buffer findITerm Y] getNet]
  puts [format "Macro clock pin %s/%s on its own buffer, from %s at %.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($::dbu)}]]
}

detailed_placement
estimate_parasitics -placement

# LEAF SLEW
# A leaf buffer whose clock pins see more than the slew target at SS is upsized once, because the routed leaf
# nets come out slower than the estimate.
set_propagated_clock [all_clocks]
set upsized 0
foreach net $::tap_nets {
  foreach sink [clock_sinks $net] {
    set driver [[[$sink getNet] getFirstOutput] getInst]
    if {![is_tree_cell $driver] || [[$driver getMaster] getName] eq $::env(CLOCK_LEAF_UPSIZE)} continue
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {[get_property $pin slew_max] > $::env(CLOCK_LEAF_SLEW_PS)} {
      $driver swapMaster [[ord::get_db] findMaster $::env(CLOCK_LEAF_UPSIZE)]
      incr upsized
    }
  }
}
puts "Leaf buffers upsized for slew: $upsized"
detailed_placement
estimate_parasitics -placement

# H TAP SIZES
# The H taps carry 3 to 11 gates, so the gates of a lightly loaded tap see the clock early. Each tap takes the
# size, from the list, that brings the mean arrival at its gates' outputs closest to the latest tap's.
set_propagated_clock [all_clocks]
proc gate_mean {tap} {
  set sum 0.0
  set count 0
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/GCLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match clk_core_h_* [$inst getName]]} { lappend taps $inst }
}
set tap_target [tcl::mathfunc::max {*}[lmap tap $taps {gate_mean $tap}]]
foreach tap $taps {
  set best [[$tap getMaster] getName]
  set best_error [expr {$tap_target - [gate_mean $tap]}]
  if {$best_error < $::env(CLOCK_BALANCE_STEP_PS) / 5.0} continue
  foreach size $::env(CLOCK_TAP_SIZES) {
    $tap swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs($tap_target - [gate_mean $tap])}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  $tap swapMaster [[ord::get_db] findMaster $best]
  puts [format "H tap %s is %s, its gates %.1f ps from the latest tap's" [$tap getName] $best $best_error]
}
estimate_parasitics -placement

# EARLY GATES
# The gates on one H tap see its clock up to 30 ps apart, because their wires from the tap differ. A larger
# gate cell loads the H net more than it gains, so a gate whose output is early by more than 10 ps against the
# latest gate takes the larger cell, which holds its output back by 6 to 8 ps. A delay buffer in front of a
# gate adds 35 to 50 ps there, behind the slow edge of the H net, which is too much.
set core_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match g_* [$inst getName]] && \
      ![string match g_capture* [$inst getName]] && ![string match g_ring* [$inst getName]]} {
    lappend core_gates $inst
  }
}
set outputs [lmap gate $core_gates {get_property [get_pins [$gate getName]/GCLK] arrival_max_rise}]
set latest [tcl::mathfunc::max {*}$outputs]
set held 0
foreach gate $core_gates output $outputs {
  if {$latest - $output < 10.0} continue
  $gate setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_LATE_CELL)]
  incr held
}
detailed_placement
estimate_parasitics -placement
set outputs [lmap gate $core_gates {get_property [get_pins [$gate getName]/GCLK] arrival_max_rise}]
puts [format "Gates held back: %d, outputs %.1f to %.1f ps" $held [tcl::mathfunc::min {*}$outputs] \
  [tcl::mathfunc::max {*}$outputs]]

# LOCAL TREE SIZES
# Within each clk_core tap, every leaf buffer and macro pin buffer takes the size that brings its latest sink
# closest to, and not after, the tap's latest leaf at its fastest. Then the drivers of each tap take the size that
# brings the middle of its sinks closest to the latest tap's. No size is taken that puts more than the leaf slew
# target on a pin that it drives, because the routed leaf nets come out slower than the estimate. The delay
# buffers below do not serve these taps, because one of them adds more than the spread that it would correct.
set_propagated_clock [all_clocks]
proc load_timing {inst} {
  set late -1e30
  set slew 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list $late $slew
}

proc local_drivers {tap} {
  set drivers {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [string match clk_core_local_* [[$iterm getInst] getName]]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

# Size from the list whose figure comes closest to the target without passing it, else the earliest
proc closest_size {inst choices target} {
  set best ""
  foreach choice [lsort -real -index 1 $choices] {
    if {$best eq "" || [lindex $choice 1] <= $target + 0.5} { set best [lindex $choice 0] }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return $best
}

set leaf_limit $::env(CLOCK_LEAF_SLEW_PS)
set leaf_count 0
foreach tap $::local_taps {
  set leaves {}
  foreach driver [local_drivers $tap] {
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ([string match clk_core_leaf_* $name] || [string match clk_macro_* $name])} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  set options {}
  foreach leaf $leaves {
    set choices {}
    set fastest {}
    foreach size $::env(CLOCK_LEAF_SIZES) {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      lassign [load_timing $leaf] late slew
      if {$fastest eq ""} { set fastest [list $size $late] }
      if {$slew <= $leaf_limit} { lappend choices [list $size $late] }
    }
    lappend options [expr {[llength $choices] ? $choices : [list $fastest]}]
  }
  set target [tcl::mathfunc::max {*}[lmap choices $options {
    tcl::mathfunc::min {*}[lmap choice $choices {lindex $choice 1}]
  }]]
  foreach leaf $leaves choices $options {
    closest_size $leaf $choices $target
  }
  incr leaf_count [llength $leaves]
}

# The drivers of one tap share a size
proc drivers_size {drivers size} {
  foreach driver $drivers {
    $driver swapMaster [[ord::get_db] findMaster $size]
  }
}
set middles {}
foreach tap $::local_taps {
  drivers_size [local_drivers $tap] [lindex $::env(CLOCK_LOCAL_DRIVER_SIZES) 0]
}
foreach tap $::local_taps {
  lassign [arrival_range $tap] low high
  lappend middles [expr {($low + $high) / 2}]
}
set tap_target [tcl::mathfunc::max {*}$middles]
foreach tap $::local_taps {
  set drivers [local_drivers $tap]
  set choices {}
  foreach size $::env(CLOCK_LOCAL_DRIVER_SIZES) {
    drivers_size $drivers $size
    set slew [tcl::mathfunc::max {*}[lmap driver $drivers {lindex [load_timing $driver] 1}]]
    if {$slew > $leaf_limit && [llength $choices] > 0} continue
    lassign [arrival_range $tap] low high
    lappend choices [list $size [expr {($low + $high) / 2}]]
  }
  set best ""
  foreach choice [lsort -real -index 1 $choices] {
    if {$best eq "" || [lindex $choice 1] <= $tap_target + 0.5} { set best [lindex $choice 0] }
  }
  drivers_size $drivers $best
  lassign [arrival_range $tap] low high
  puts [format "Local tree %s: %d drivers %s, sinks %.1f to %.1f ps" [$tap getName] [llength $drivers] $best \
    $low $high]
}
puts [format "Local trees sized: %d leaf buffers, tap target %.1f ps" $leaf_count $tap_target]
detailed_placement
estimate_parasitics -placement

# BALANCE BELOW THE TAPS
# Every tap of one clock should see its sinks at the same time. A tap whose sinks are early, by the middle
# of their range, gets delay buffers between its root and its tree until it is within half a buffer.
set_propagated_clock [all_clocks]
proc clock_of_tap {net} {
  set driver [[$net getFirstOutput] getInst]
  while {![string match u_*_clock_mux.u_select [$driver getName]]} {
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set driver [[[[$driver findITerm $input] getNet] getFirstOutput] getInst]
  }
  return [lindex [split [$driver getName] .] 0]
}
set by_clock {}
foreach net $::tap_nets {
  dict lappend by_clock [clock_of_tap $net] $net
}
# LATE TREES
# The latest tap sets the insertion of the whole clock, because every other tap is delayed to it. The buffers
# of a tree whose latest sink is more than half a balancing step after the median tap's take the leaf upsize
# cell before the taps are balanced.
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
    set inst [$iterm getInst]
    lappend cells $inst
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend cells {*}[tree_cells $output] }
  }
  return $cells
}
set upsized_trees 0
dict for {clock nets} $by_clock {
  set highs [lmap net $nets {lindex [arrival_range $net] 1}]
  set median [lindex [lsort -real $highs] [expr {[llength $highs] / 2}]]
  foreach net $nets high $highs {
    if {$net in $::local_taps || $high - $median < $::env(CLOCK_BALANCE_STEP_PS) / 2.0} continue
    foreach inst [tree_cells $net] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_LEAF_UPSIZE)]
      }
    }
    incr upsized_trees
    puts [format "Tree below %s upsized, its latest sink %.1f ps after the median tap's" [$net getName] \
      [expr {$high - $median}]]
  }
}
if {$upsized_trees > 0} {
  detailed_placement
  estimate_parasitics -placement
}

set delay_count 0
set targets {}
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set inserted 0
  dict for {clock nets} $by_clock {
    set middles {}
    foreach net $nets {
      lassign [arrival_range $net] low high
      dict set middles [$net getName] [expr {($low + $high) / 2}]
      if {$round == 1} {
        puts [format "Tap %-26s sinks %7.1f to %7.1f ps" [$net getName] $low $high]
      }
    }
    if {$round == 1} { dict set targets $clock [tcl::mathfunc::max {*}[dict values $middles]] }
    set target [dict get $targets $clock]
    dict for {name middle} $middles {
      if {[$block findNet $name] in $::local_taps || $target - $middle < $::env(CLOCK_BALANCE_STEP_PS) / 2.0} continue
      puts [format "Round %d, %s: tap %s is %.1f ps early" $round $clock $name [expr {$target - $middle}]]
      delay_behind [$block findNet $name] $::env(CLOCK_DELAY_BUFFER) clk_balance_[incr delay_count]
      incr inserted
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "Balancing delay buffers: $delay_count"

# SHIFT CLOCK BRANCHES
# clk_scan enters at the west pin and runs to all three root muxes. Each mux gets a branch of its own from a
# buffer at the pin, with a repeater halfway on a branch longer than one trunk span, so that the long wires do
# not slow the edge. The functional paths do not pass these buffers.
set scan_net [[$block findBTerm clk_scan] getNet]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
set span [expr {round($::env(CLOCK_TRUNK_SPAN_UM) * $::dbu)}]
foreach {mux name} {u_core_clock_mux core u_ring_clock_mux ring u_rx_clock_mux rx} {
  set input [[$block findInst $mux.u_select] findITerm A2]
  lassign [[$input getInst] getLocation] mux_x mux_y
  set root [clock_buffer $::env(CLOCK_SCAN_BUFFER) clk_scan_${name}_root $pin_x $pin_y $scan_net [list $input]]
  set east [expr {$mux_x - $pin_x}]
  set north [expr {$mux_y - $pin_y}]
  if {abs($east) + abs($north) > $span} {
    set half [expr {(abs($east) + abs($north)) / 2}]
    if {$half <= abs($north)} {
      set x $pin_x
      set y [expr {$pin_y + ($north >= 0 ? $half : -$half)}]
    } else {
      set x [expr {$pin_x + ($east >= 0 ? 1 : -1) * ($half - abs($north))}]
      set y $mux_y
    }
    clock_buffer $::env(CLOCK_SCAN_BUFFER) clk_scan_${name}_repeater $x $y [[$root findITerm Y] getNet] [list $input]
  }
}

# SHIFT CLOCK BALANCE
# In shift mode clk_scan clocks all three domains. The ring and rx trees are shorter than the core tree, so a
# chain of delay buffers beside their muxes holds their clk_scan back until their mean sink arrival matches the
# core's. clk_scan is timed here under a probe clock of its own. A chain buffer can add more than the step,
# so each round inserts only two thirds of what the gap asks for.
open_shift_probe
estimate_parasitics -placement
set scan_count 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set core_mean [mean_arrival u_core_clock_mux arrival_max_rise]
  set inserted 0
  foreach mux {u_rx_clock_mux u_ring_clock_mux} {
    set mean [mean_arrival $mux arrival_max_rise]
    puts [format "Shift round %d: %s mean %.1f ps, core mean %.1f ps" $round $mux $mean $core_mean]
    if {$core_mean - $mean < $::env(CLOCK_BALANCE_STEP_PS) / 2.0} continue
    set needed [expr {max(1, int(($core_mean - $mean) / (1.5 * $::env(CLOCK_BALANCE_STEP_PS))))}]
    set input [[$block findInst $mux.u_select] findITerm A2]
    lassign [[$input getInst] getLocation] x y
    for {set index 0} {$index < $needed} {incr index} {
      clock_buffer $::env(CLOCK_DELAY_BUFFER) clk_scan_delay_[incr scan_count] $x $y [$input getNet] [list $input]
    }
    incr inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "Shift clock delay buffers: $scan_count"
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]

# SHIFT MODE HOLD
repair_shift_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement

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
# The trunk nets, from the root mux through the repeaters, the distribution buffer and the H taps to every
# regional gate, get double spacing. The kit's width tables allow no double width (0.024 or 0.12 um on M4 and
# M5, 0.032 or 0.16 um on M6 and M7), and a 0.048 um trunk on M5 left rectangle-only markers that the router
# could not clear.
create_ndr -name trunk_2s -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $::trunk_nets {
  assign_ndr -ndr trunk_2s -net [$net getName]
}
puts "Trunk nets under double spacing: [llength $::trunk_nets]"
global_connect
