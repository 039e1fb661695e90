set block [ord::get_db_block]

# The driving instance terminal of a net, or the port that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return "NULL"
}

# Walk back from a pin through buffers, inverters and clock gates. Returns the instance or port where the walk
# stops: a clock mux, a flop or a port.
proc trace_back {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "NULL" }
    if {[$driver getObjectType] == $::odb::dbBTermObj} { return $driver }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {clock_mux} [$inst getName]] || [string match SDFH* $master]} { return $inst }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $inst
    }
  }
  return "NULL"
}

proc clock_domain {flop} {
  set root [trace_back [[$flop findITerm CLK] getNet]]
  if {$root ne "NULL" && [$root getObjectType] == $::odb::dbInstObj && [regexp {u_(\w+)_clock_mux} [$root getName] -> domain]} {
    return $domain
  }
  utl::error FLW 921 "Clock of [$flop getName] does not come from a root clock mux."
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 922 "No port $name for a scan chain." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie cell, and a port buffer that only it fed, from the net of an output port
proc free_output_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  set driver [net_driver $net]
  $bterm disconnect
  while {$driver ne "NULL" && [$driver getObjectType] == $::odb::dbITermObj && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIELO|TIEHI)} $master]} break
    set input "NULL"
    if {[string match BUF* $master]} { set input [[$inst findITerm A] getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} break
    set net $input
    set driver [net_driver $net]
  }
}

# FLOPS BY DOMAIN
set async_ports $::env(ASYNC_INPUTS)
set flops_by_domain {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  dict lappend flops_by_domain $domain $inst
}

# A synchronizer's first stage takes a flop of another domain or an asynchronous input. No chain may end on one.
foreach {domain flops} $flops_by_domain {
  foreach flop $flops {
    set source [trace_back [[$flop findITerm D] getNet]]
    if {$source eq "NULL"} continue
    if {[$source getObjectType] == $::odb::dbBTermObj} {
      if {[$source getName] in $async_ports} { dict set first_stages [$flop getName] 1 }
    } elseif {[string match SDFH* [[$source getMaster] getName]] && [clock_domain $source] ne $domain} {
      dict set first_stages [$flop getName] 1
    }
  }
}

# CHAINS BY LOCATION
# Each domain is cut into horizontal strips of equal flop count, one chain a strip. A chain runs east along the
# lower half of its strip and back west along the upper half, so it starts and ends at the west edge where the
# scan ports are.
set chains {}
foreach {domain count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_domain $domain]} { utl::error FLW 923 "No flops in scan domain $domain." }
  set located {}
  foreach flop [dict get $flops_by_domain $domain] {
    lassign [$flop getLocation] x y
    lappend located [list $flop $x $y]
  }
  set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]
  set total [llength $located]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $located [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [lmap entry [concat $lower $upper] {lindex $entry 0}]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $order $last] getName]]} break
    }
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
    lappend chains [list $domain $order]
  }
}

# STITCHING
set enable_net [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block [$flop findITerm QN]]
  }
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  if {$scan_output eq "NULL"} { utl::error FLW 924 "No port scan_out\[$index\] for a scan chain." }
  free_output_port $block $scan_output

  # The chain output passes an AND with scan_en, so the port stays low in functional mode as before stitching.
  set tail [lindex $order end]
  regexp {_ASAP7_75t_(\w+)$} [[$tail getMaster] getName] -> vt
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$vt] "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  set output [odb::dbNet_create $block "scan_out_$index"]
  [$gate findITerm Y] connect $output
  $scan_output connect $output
  lassign [$tail getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report "chain $index $domain [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 925 "Scan chain $index: $domain, [llength $order] flops."
  incr index
}
close $report

if {$index != [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]} {
  utl::error FLW 926 "$index chains for a different number of scan_in ports."
}

# Port buffers, placement buffers and the scan output gates join the supply nets
global_connect
