# Slew repair on extracted parasitics, sourced by route_repair.tcl.
#
# repair_design buffers a net on its Steiner estimate, which misses the detour of a routed net and can leave
# the net over the limit. Nets over a tighter limit on their extracted parasitics are mended here: their drivers
# are sized up, one drive strength a round, and a net that sizing cannot mend gets a repeater.

# Nets with a pin over the present max_transition, from the violators report. Clock nets are left to the clock
# scripts: a net is skipped when it drives a clock pin or is driven by a clock gate or tree buffer.
proc slew_nets {block} {
  set report $::env(OBJECTS_DIR)/route_repair_slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pins [get_pins -quiet [lindex $line 0]]
    if {[llength $pins] != 1} {
      error "Slew repair: no single pin for report line '$line'"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pins]]]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0 || [is_clock_net $net]} continue
    lappend nets $net
  }
  close $stream
  return $nets
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} { return 1 }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} { return 1 }
  return 0
}

# Sizes of one cell family share its name up to the drive strength (AO21x1, AO21x2), so the next size is found
# by name. Scan flops are barred from synthesis only, so they may be sized up here.
proc stronger_cell {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} { return "" }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set barred [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
  set best ""
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7} $name -> other] || $other ne $family} continue
    if {[lsearch -exact [lmap pattern $barred {string match $pattern $name}] 1] >= 0} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  if {$best eq "" && $vt ne "SL"} {
    set faster [regsub {_[A-Z]+$} $master _SL]
    if {[llength [get_lib_cells -quiet */$faster]]} { set best $faster }
  }
  return $best
}

proc size_slew_drivers {block rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set sized 0
    foreach net [slew_nets $block] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set stronger [stronger_cell $master]
      if {$stronger eq ""} continue
      puts "Slew round $round: [$inst getName] $master to $stronger"
      replace_cell [$inst getName] $stronger
      incr sized
    }
    if {$sized == 0} break
  }
}

# REPEATERS
# Where the wire's own resistance sets the slew, a stronger driver does not help: on run r09 a 95 um scan link
# stayed at 659 ps at SS behind a BUFx4f. A net of up to four loads still over the limit gets a BUFx4f halfway
# between its driver and the centre of its loads, which then drives every load. The new cell is placed by the
# legalization that follows, and the net is routed again with the rest. Nets of more loads are wide broadcasts,
# where one buffer in the middle adds a stage without shortening the farthest branch: they are listed only.
# A pin's centre in database units (flag, x, y), or its instance's centre where the pin has no shapes
proc pin_location {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} { return $xy }
  set box [[$iterm getInst] getBBox]
  return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_slew_repeaters {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set count 0
  foreach net [slew_nets $block] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $driver} continue
      set xy [pin_location $iterm]
      lappend loads [$iterm getName]
      set sum_x [expr {$sum_x + [lindex $xy 1]}]
      set sum_y [expr {$sum_y + [lindex $xy 2]}]
    }
    if {[llength $loads] == 0} continue
    if {[llength $loads] > 4} {
      puts "Slew: [$net getName] has [llength $loads] loads and gets no repeater"
      continue
    }
    set source [pin_location $driver]
    set x [expr {(([lindex $source 1] + $sum_x / [llength $loads]) / 2.0) / $dbu}]
    set y [expr {(([lindex $source 2] + $sum_y / [llength $loads]) / 2.0) / $dbu}]
    set cell BUFx4f_ASAP7_75t_L
    incr count
    set name slew_repeater_$count
    puts [format "Slew repeater %s %s on %s (%d loads) at %.2f %.2f um" $name $cell [$net getName] \
      [llength $loads] $x $y]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
  return $count
}
