set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc clock_buffer {master_name name x y net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block $name]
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

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Clock pins of flops and macros below a net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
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

# MACRO CLOCK PINS ON THEIR GATE'S TREE
# Each macro clock pin (about 25 fF) gets a buffer of its own beside the pin. The buffer is a sibling of the
# nearest leaf buffer, driven from the net above it, so that it adds no level to the macro's path.
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach sink [clock_sinks [$block findNet $root_name]] {
    set leaf [[$sink getNet] getFirstOutput]
    set distance [expr {abs([lindex [[$leaf getInst] getLocation] 0] - $pin_x) + \
                        abs([lindex [[$leaf getInst] getLocation] 1] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [$best getInst]
  if {[is_tree_cell $leaf_driver]} {
    set net [[$leaf_driver findITerm A] getNet]
    set master [[$leaf_driver getMaster] getName]
  } else {
    set net [$best getNet]
    set master $::env(CLOCK_TAP_BUFFER)
  }
  set name "clk_macro_[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [clock_buffer $master $name $pin_x $pin_y $net {}]
  $iterm connect [[$buffer findITerm Y] getNet]
  lappend macro_buffers $buffer
  puts [format "Macro clock pin %s/%s on its own %s, from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $master [$net getName]]
}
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
      if {$target - $middle < $::env(CLOCK_BALANCE_STEP_PS) / 2.0} continue
      puts [format "Round %d, %s: tap %s is %.1f ps early" $round $clock $name [expr {$target - $middle}]]
      delay_behind [$block findNet $name] $::env(CLOCK_DELAY_BUFFER) clk_balance_[incr delay_count]
      incr inserted
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "Balancing delay buffers: $delay_count"

# SHIFT CLOCK BALANCE
# In shift mode clk_scan clocks all three domains through their root muxes. The ring and rx trees are shorter
# than the core tree, so their clk_scan input is delayed until their mean sink arrival matches the core's.
# The functional paths do not pass these buffers. clk_scan is timed here under its own probe clock. A chain
# buffer adds more than the step, so each round inserts only two thirds of what the gap asks for.
set_case_analysis 1 [get_ports scan_mode]
unset_case_analysis [get_ports clk_scan]
create_clock -name clk_scan_probe -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks clk_scan_probe]
proc mean_arrival {mux} {
  set sum 0.0
  set count 0
  foreach sink [clock_sinks [[[[ord::get_db_block] findInst $mux.u_select] findITerm Y] getNet]] {
    set value [late_arrival $sink]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  return [expr {$sum / $count}]
}
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_count 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set core_mean [mean_arrival u_core_clock_mux]
  set inserted 0
  foreach mux {u_rx_clock_mux u_ring_clock_mux} {
    set mean [mean_arrival $mux]
    puts [format "Shift round %d: %s mean %.1f ps, core mean %.1f ps" $round $mux $mean $core_mean]
    if {$core_mean - $mean < $::env(CLOCK_BALANCE_STEP_PS) / 2.0} continue
    set needed [expr {max(1, int(($core_mean - $mean) / (1.5 * $::env(CLOCK_BALANCE_STEP_PS))))}]
    set select [$block findInst $mux.u_select]
    set input [$select findITerm A2]
    if {[$input getNet] eq $scan_net} {
      set load $input
    } else {
      set load [[[[$input getNet] getFirstOutput] getInst] findITerm A]
      while {[$load getNet] ne $scan_net} {
        set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      }
    }
    lassign [$select getLocation] x y
    for {set index 0} {$index < $needed} {incr index} {
      set buffer [clock_buffer $::env(CLOCK_DELAY_BUFFER) clk_scan_delay_[incr scan_count] $x $y $scan_net \
        [list $load]]
      set load [$buffer findITerm A]
    }
    incr inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "Shift clock delay buffers: $scan_count"
delete_clock [get_clocks clk_scan_probe]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports clk_scan]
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

# SHIFT MODE HOLD
# Functional repair does not see the shift paths that start at the scan inputs or cross between domains on
# clk_scan. They are repaired here under the shift SDC, which is then replaced by the flow SDC again.
source $::env(CLOCK_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
delete_clock [get_clocks clk_scan]
unset_case_analysis [get_ports {scan_mode scan_en clk_core clk_rx clk_ring}]
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
