# LIMITS (ps)
set max_insertion 350.0
set max_skew 80.0
set max_spread 25.0
set max_slew 60.0
set max_unbuffered_sinks 64

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 2
}

# DATABASE AND CONSTRAINTS
if {![info exists ::env(CLOCK_ODB)]} { fail "CLOCK_ODB names no database" }
set odb_file $::env(CLOCK_ODB)
if {![file isfile $odb_file]} { fail "no database $odb_file" }
set stream [open $odb_file rb]
set magic [read $stream 8]
close $stream
if {$magic ne "EHTABDAN"} { fail "$odb_file is not an OpenDB database" }

set stem [file rootname $odb_file]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$stem.sdc"}]
if {![file isfile $sdc_file]} { fail "no constraints $sdc_file" }
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$stem.spef"}]

# SLOW CORNER
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $odb_file
read_sdc $sdc_file

# Late and early derate of 5% on every cell and wire, whatever the constraints set
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]

# PARASITICS
# Those written beside the database, else extracted from its detailed routes, else taken from its global
# routes, else estimated from placement as the flow does while it builds the tree (clock wires on the layer
# that CLOCK_WIRE_LAYER names, M5 by default).
proc has_routed_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file isfile $spef_file]} {
  read_spef $spef_file
  puts "parasitics from $spef_file"
} elseif {[has_routed_wires]} {
  set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "build/checks/clock_report"}]
  file mkdir $work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $work/[file tail $stem].spef
  read_spef $work/[file tail $stem].spef
  puts "parasitics extracted from the routed wires into $work/[file tail $stem].spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics estimated from the global routes"
} else {
  set layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wires on $layer (no $spef_file, no routes)"
}

# Timing is brought up to date before any arrival is read. A property query on a graph that is not yet built
# after read_spef crashes OpenSTA.
report_worst_slack -max > /dev/null

proc late_rise {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
    fail "no late arrival at [get_full_name $pin]"
  }
  return $value
}

proc value_range {values} {
  if {[llength $values] == 1} { return [format "%.1f" [lindex $values 0]] }
  format "%.1f to %.1f" [lindex $values 0] [lindex $values end]
}

# CLOCK TREE WALK
# Each tree node is a driver pin. A sink is a clock pin of a flop or a macro. Clock gates, the root mux and
# buffers are walked through, and an inverter flips the edge that reaches the sinks.
proc driver_of_net {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}

proc walk {node net inverted} {
  global parent node_inverted is_sink sinks_of_clock gate_outputs clock_name unbuffered cell_types tree_pins
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  lappend tree_pins($clock_name) {*}$loads
  if {[llength $loads] > $::max_unbuffered_sinks} {
    lappend unbuffered "[get_full_name $net] ([llength $loads] loads)"
  }
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    set gate [string match ICG* $master]
    set sequential [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master]
    if {[get_property $load is_clock] && $sequential && !$gate} {
      set parent($load) $node
      set node_inverted($load) $inverted
      lappend sinks_of_clock($clock_name) $load
      set is_sink($load) 1
      continue
    }

    # A clock that reaches a data or enable pin is not followed
    if {![get_property $load is_clock] && $sequential} continue
    dict incr cell_types [regsub {_ASAP7_75t_\w+$} $master ""]
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set parent($output) $node
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      set node_inverted($output) $flip
      if {$gate && [regexp {^g_\w+\.u_icg(_\d+)?$} [get_full_name $cell]]} {
        lappend gate_outputs($clock_name) $output
      }
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && $next ne "NULL"} { walk $output $next $flip }
    }
  }
}

# Arrival of the edge that reaches the sinks as a rising one. The clock port is the ideal source.
proc arrival {pin corner} {
  if {[info exists ::clock_root($pin)]} { return 0.0 }
  set edge [expr {$::node_inverted($pin) ? "fall" : "rise"}]
  set value [get_property $pin arrival_${corner}_$edge]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
    fail "no $corner arrival at [get_full_name $pin]"
  }
  return $value
}

set block [ord::get_db_block]
set failures 0
set unbuffered {}
set cell_types {}
foreach clock_name {clk_core clk_rx} {
  set bterm [$block findBTerm $clock_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $clock_name" }
  set root [get_ports $clock_name]
  set sinks_of_clock($clock_name) {}
  set gate_outputs($clock_name) {}
  set tree_pins($clock_name) {}
  set node_inverted($root) 0
  set clock_root($root) $clock_name
  walk $root [get_nets [[$bterm getNet] getName]] 0
}
puts "cells on the clock paths: [join [lmap {name count} $cell_types {string cat "$name $count"}] {, }]"

# A net that still feeds many clock pins directly shows that no tree has been built, and then the figures
# would judge wires that the tree will replace.
if {[llength $unbuffered] > 0} {
  puts "nets without a clock tree: [join [lrange $unbuffered 0 4] {, }][expr {[llength $unbuffered] > 5 ? " ..." : ""}]"
  fail "no clock tree in $odb_file ([llength $unbuffered] clock nets drive more than $max_unbuffered_sinks pins),\
    so insertion, skew and spread cannot be judged"
}

# FIGURES PER CLOCK
# Skew of two sinks is the late arrival of one less the early arrival of the other, less the credit of their
# last common pin (its late less its early arrival). The largest over all pairs is found in one pass up the tree:
# each node keeps the latest late and earliest early arrival below it, and two different branches of a node
# form the worst pair that meets there.
proc subtree {node} {
  global children below_late below_early best_pair
  if {[info exists ::is_sink($node)]} {
    set below_late($node) [arrival $node max]
    set below_early($node) [arrival $node min]
    return
  }
  if {![info exists children($node)]} return
  set lates {}
  set earlies {}
  foreach child $children($node) {
    subtree $child
    if {![info exists below_late($child)]} continue
    lappend lates [list $child $below_late($child)]
    lappend earlies [list $child $below_early($child)]
  }
  if {[llength $lates] == 0} return
  set lates [lsort -real -decreasing -index 1 $lates]
  set earlies [lsort -real -increasing -index 1 $earlies]
  set below_late($node) [lindex $lates 0 1]
  set below_early($node) [lindex $earlies 0 1]
  if {[llength $lates] < 2} return
  if {[lindex $lates 0 0] ne [lindex $earlies 0 0]} {
    set spread [expr {[lindex $lates 0 1] - [lindex $earlies 0 1]}]
  } else {
    set spread [expr {max([lindex $lates 0 1] - [lindex $earlies 1 1], [lindex $lates 1 1] - [lindex $earlies 0 1])}]
  }
  set best_pair($node) [expr {$spread - ([arrival $node max] - [arrival $node min])}]
}

foreach clock_name {clk_core clk_rx} {
  set sinks $sinks_of_clock($clock_name)
  if {[llength $sinks] == 0} { fail "$clock_name reaches no flop or macro clock pin" }
  set late_max -1e30
  set early_min 1e30
  set latest ""
  set macro_pins 0
  foreach sink $sinks {
    set late [arrival $sink max]
    set early [arrival $sink min]
    if {$late > $late_max} { set late_max $late; set latest $sink }
    if {$early < $early_min} { set early_min $early }
    if {[string match fake* [get_property [get_cells -of_objects $sink] ref_name]]} { incr macro_pins }
  }
  array unset children
  array unset below_late
  array unset below_early
  array unset best_pair
  foreach {node up} [array get parent] {
    if {$up ne ""} { lappend children($up) $node }
  }
  foreach root [array names clock_root] {
    if {$clock_root($root) eq $clock_name} { subtree $root }
  }
  set skew 0.0
  set skew_node ""
  foreach node [array names best_pair] {
    if {$best_pair($node) > $skew} { set skew $best_pair($node); set skew_node $node }
  }

  puts [format "%s: %d sinks (%d macro clock pins), insertion late %.1f ps at %s, early minimum %.1f ps" \
          $clock_name [llength $sinks] $macro_pins $late_max [get_full_name $latest] $early_min]
  puts [format "%s: skew %.1f ps (late against early, common-path credit only), worst pair meets at %s" \
          $clock_name $skew [expr {$skew_node eq "" ? "none" : [get_full_name $skew_node]}]]
  if {$late_max > $max_insertion} {
    puts [format "CLOCK FAIL: %s insertion %.1f ps is over %.0f ps" $clock_name $late_max $max_insertion]
    incr failures
  }
  # Slew at the clock pins of flops and macros, which is judged, and at the inputs of the tree's own cells
  set over {}
  set slew_max 0.0
  set slew_pin ""
  set inner_max 0.0
  set inner_pin ""
  foreach pin $tree_pins($clock_name) {
    set value [get_property $pin slew_max]
    if {$value eq "" || ![string is double $value]} { fail "no slew at [get_full_name $pin]" }
    if {![info exists is_sink($pin)]} {
      if {$value > $inner_max} { set inner_max $value; set inner_pin $pin }
      continue
    }
    if {$value > $slew_max} { set slew_max $value; set slew_pin $pin }
    if {$value > $max_slew} {
      set driver [driver_of_net [get_nets -of_objects $pin]]
      lappend over [list [get_full_name $pin] $value [get_property [get_cells -of_objects $driver] ref_name]]
    }
  }
  puts [format "%s: clock pin slew up to %.1f ps at %s, tree cell inputs up to %.1f ps at %s" $clock_name \
          $slew_max [get_full_name $slew_pin] $inner_max [get_full_name $inner_pin]]
  if {[llength $over] > 0} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      puts [format "  %-50s %6.1f ps, driven by %s" {*}$entry]
    }
    puts [format "CLOCK FAIL: %s clock pin slew %.1f ps is over %.0f ps at %d pins" $clock_name $slew_max \
            $max_slew [llength $over]]
    incr failures
  }
  if {$skew > $max_skew} {
    puts [format "CLOCK FAIL: %s skew %.1f ps is over %.0f ps" $clock_name $skew $max_skew]
    incr failures
  }

  # Regional gate outputs, at the late derate
  set gates $gate_outputs($clock_name)
  if {[llength $gates] > 0} {
    set arrivals [lsort -real -index 1 [lmap pin $gates {
      list [get_full_name $pin] [arrival $pin max] [expr {[info exists below_late($pin)] ? $below_late($pin) : 0.0}]
    }]]
    set spread [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
    foreach entry $arrivals { puts [format "  %-24s output %7.1f ps, its sinks up to %7.1f ps" {*}$entry] }

    # Sinks on the free branch, with no regional gate above them
    array unset is_gate
    foreach pin $gates { set is_gate($pin) 1 }
    set free 0
    set free_late 0.0
    foreach sink $sinks {
      set node $parent($sink)
      while {$node ne "" && ![info exists is_gate($node)]} {
        set node [expr {[info exists parent($node)] ? $parent($node) : ""}]
      }
      if {$node eq ""} {
        incr free
        set free_late [expr {max($free_late, [arrival $sink max])}]
      }
    }
    puts [format "  %-24s %d sinks up to %7.1f ps" "free branch" $free $free_late]
    puts [format "%s: %d regional gates, output spread %.1f ps (%s to %s)" $clock_name [llength $gates] $spread \
            [lindex $arrivals 0 0] [lindex $arrivals end 0]]
    if {$spread > $max_spread} {
      puts [format "CLOCK FAIL: %s gate output spread %.1f ps is over %.0f ps" $clock_name $spread $max_spread]
      incr failures
    }
  }

  # Budget of clk_core, stage by stage, as the trunk plan tabulates it. Each figure is a late arrival, and a
  # local tree counts from its gate or root output to its latest sink. The trunk has no inverter, so every
  # figure is of the rising edge. Not judged.
  if {$clock_name eq "clk_core"} {
    set roots [get_pins -quiet clk_core_free_*/Y]
    set budget {}
    foreach {label pins} [list "mux output" [get_pins -quiet u_core_clock_mux.u_select/Y] \
                            "distribution input" [get_pins -quiet clk_core_distribution/A] \
                            "H tap outputs" [get_pins -quiet clk_core_h_*/Y] \
                            "gate inputs" [lmap pin $gates {get_pins [get_full_name [get_cells -of_objects $pin]]/CLK}] \
                            "gate outputs" $gates "free-branch root outputs" $roots] {
      if {[llength $pins] == 0} { fail "budget: no pins for $label" }
      set values [lsort -real [lmap pin $pins {late_rise $pin}]]
      lappend budget [format "%s %s" $label [value_range $values]]
    }
    set trees {}
    foreach pin [concat $gates $roots] {
      if {![info exists below_late($pin)]} { fail "budget: no sinks below [get_full_name $pin]" }
      lappend trees [expr {$below_late($pin) - [late_rise $pin]}]
    }
    lappend budget [format "local trees %s" [value_range [lsort -real $trees]]]
    puts "$clock_name budget (ps): [join $budget {; }]"
  }
}

if {$failures > 0} {
  puts "CLOCK FAIL: $failures figures over their limits"
  exit 1
}
puts "CLOCK PASS"
exit 0
