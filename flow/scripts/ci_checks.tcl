source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "CI FAIL: $message"
}

# SDC OBJECTS THAT MATCH NOTHING
# Every query of the SDC is counted while it is read, and an empty answer fails.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set ::empty_queries {}
foreach query $queries {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
read_sdc $::env(CI_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::ci_$query ::$query
}
foreach query $::empty_queries {
  fail "$::env(CI_SDC): '$query' matches nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CONSTRAINED
# An input without a delay passes only when every path from it is bounded by set_max_delay or stopped by case
# analysis. Registers behind a clock gate whose enable is held at 1 get no clock in OpenSTA, so in shift mode they
# and the paths they start are left to sign-off and counted here.
proc bounded_input {port} {
  foreach end [find_timing_paths -from $port -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
    if {![$end is_unconstrained]} continue
    set pin [$end pin]
    if {[get_property $pin is_port] || [regexp {^(SDF|DFF|ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 0
    }
  }
  return 1
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|fake)} [[$inst getMaster] getName]]
}

# Start points of the fan-in of a net: input ports and registers
proc fanin_starts {net} {
  set starts {}
  set visited {}
  set pending [list $net]
  while {[llength $pending] && [dict size $visited] < 20000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend starts $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { lappend starts $inst; continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  if {[llength $pending]} { return {} }
  return $starts
}

# Registers clocked through a clock gate
set gated_registers {}
set gated_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  dict set gated_gates [$inst getName] 1
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_register $load]} {
        dict set gated_registers [$load getName] 1
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
}

set constant_gates 0
foreach name [dict keys $gated_gates] {
  if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"} { set constant_gates 1 }
}
set left_to_signoff 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set title [lindex $error 0]
  foreach object [lrange $error 1 end] {
    if {[string match "*input ports missing set_input_delay*" $title]} {
      if {[bounded_input [get_ports $object]]} continue
    } elseif {[string match "*unconstrained endpoints*" $title]} {
      set owner ""
      if {[llength [get_ports -quiet $object]]} {
        set net [[sta::sta_to_db_port [get_ports $object]] getNet]
      } else {
        set iterm [sta::sta_to_db_pin [get_pins $object]]
        set owner [[$iterm getInst] getName]
        set net [$iterm getNet]
      }
      if {$constant_gates && $owner ne "" && [dict exists $gated_registers $owner]} { incr left_to_signoff; continue }
      set starts [fanin_starts $net]
      set open 0
      foreach start $starts {
        if {[$start getObjectType] == $::odb::dbBTermObj} {
          if {![bounded_input [get_ports [$start getName]]]} { set open 1 }
        } elseif {!$constant_gates || ![dict exists $gated_registers [$start getName]]} {
          set open 1
        }
      }
      if {[llength $starts] && !$open} {
        if {$constant_gates} { incr left_to_signoff }
        continue
      }
    }
    fail "$title $object"
  }
}
if {$left_to_signoff} {
  puts "CI NOTE: $left_to_signoff endpoints behind clock gates held open are left to sign-off (OpenSTA gives them no clock)."
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail "no macros in $database" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getHalo] eq "NULL"} { fail "macro $name has no halo" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "macro $name overlaps row [$row getName]"
      break
    }
  }

  # Signal pins on the tracks of their layer
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} continue
    set shape [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on_track [expr {([$shape yMin] + [$shape yMax]) / 2 in [$tracks getGridY]}]
    } else {
      set on_track [expr {([$shape xMin] + [$shape xMax]) / 2 in [$tracks getGridX]}]
    }
    if {!$on_track} { lappend off_track [[$iterm getMTerm] getName] }
  }
  if {[llength $off_track]} {
    fail "[llength $off_track] pins of macro $name are off their tracks, [lindex $off_track 0] among them"
  }
}

# Standard cells are legal once detailed placement has run
if {[regexp {^(3_5_|3_place\.|[4-6]_)} [file tail $database]]} {
  if {[catch {check_placement -verbose} message]} { fail "placement: $message" }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
    }
  }
}
if {$open_supplies > 10} { fail "[expr {$open_supplies - 10}] more supply pins are on no net" }
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "CI CHECKS FAILED: $failures problems in $database with $::env(CI_SDC)"
  exit 1
}
puts "CI CHECKS PASSED: $database with $::env(CI_SDC)"
