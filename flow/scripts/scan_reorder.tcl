set block [ord::get_db_block]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The next scan load after a net, through buffers: a flop's SI or a scan output gate
proc scan_load {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_flop $inst] && $pin eq "SI") || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [scan_load [[output_of $inst] getNet]]
      if {$next ne "NULL"} { return $next }
    }
  }
  return "NULL"
}

proc clock_arrival {flop} {
  set value [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e9} { return 0.0 }
  return $value
}

proc location {flop} {
  lassign [$flop getLocation] x y
  return [list $x $y]
}

# Flops of one clock net, nearest neighbour first from the given point
proc path_through {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [location [lindex $flops $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [location $flop] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Flops below a clock net in tree order, as {arrival_sum count flops}. Each flop records its leaf driver and
# region. Branches go latest first, so that a scan link between two branches runs from a later clock to an
# earlier one and the skew helps its hold.
proc tree_order {net region} {
  set driver [output_of_net $net]
  set groups {}
  set direct {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend direct $inst
      set ::leaf_of([$inst getName]) $driver
      set ::region_of([$inst getName]) $region
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set child_region $region
      if {[string match ICG* $master] || [string match clk_*_free* [$inst getName]]} { set child_region [$inst getName] }
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lassign [tree_order [$output getNet] $child_region] sum count flops
      if {$count > 0} { lappend groups [list [expr {$sum / $count}] $sum $count $flops] }
    }
  }
  if {[llength $direct] > 0} {
    set sum 0.0
    foreach flop $direct { set sum [expr {$sum + [clock_arrival $flop]}] }
    lappend groups [list [expr {$sum / [llength $direct]}] $sum [llength $direct] $direct]
  }
  set groups [lsort -real -decreasing -index 0 $groups]

  # Leaf buffers of one parent see their clocks within a few picoseconds of each other, so they follow the
  # latest one nearest first to keep the scan wires short.
  set leaves_only [expr {[llength $direct] == 0 && [llength $groups] > 2}]
  foreach group $groups {
    set flops [lindex $group 3]
    set leaf $::leaf_of([[lindex $flops 0] getName])
    foreach flop $flops {
      if {$::leaf_of([$flop getName]) ne $leaf} { set leaves_only 0 }
    }
  }
  if {$leaves_only} {
    set remaining [lrange $groups 1 end]
    set groups [lrange $groups 0 0]
    while {[llength $remaining] > 0} {
      lassign [centroid [lindex $groups end 3]] x y
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $remaining]} {incr i} {
        lassign [centroid [lindex $remaining $i 3]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend groups [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
    }
  }

  set total_sum 0.0
  set total_count 0
  set order {}
  foreach group $groups {
    lassign $group mean sum count flops
    set total_sum [expr {$total_sum + $sum}]
    incr total_count $count
    lappend order {*}$flops
  }
  return [list $total_sum $total_count $order]
}

proc centroid {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [location $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# Source of a flop's D pin through buffers and inverters
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [output_of_net $net]
    if {$driver eq ""} { return "NULL" }
    set inst [[ord::get_db_block] findInst $driver]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Links of a chain by what their two clock pins share
proc count_links {order} {
  set leaf 0
  set region 0
  set other 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [[lindex $order [expr {$i - 1}]] getName]
    set to [[lindex $order $i] getName]
    if {$::leaf_of($from) eq $::leaf_of($to)} {
      incr leaf
    } elseif {$::region_of($from) eq $::region_of($to)} {
      incr region
    } else {
      incr other
    }
  }
  return [list $leaf $region $other]
}

# Flops of a chain from its scan_in port, with the net into its first flop and its output gate
proc trace_chain {index} {
  set load [scan_load [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
  if {$load eq "NULL"} { utl::error FLW 931 "Scan chain $index has no flop behind its scan_in port." }
  set head [$load getNet]
  set flops {}
  set seen {}
  while {$load ne "NULL" && [is_flop [$load getInst]]} {
    if {[dict exists $seen [[$load getInst] getName]]} { utl::error FLW 936 "Scan chain $index runs in a loop." }
    dict set seen [[$load getInst] getName] 1
    lappend flops [$load getInst]
    set load [scan_load [[[$load getInst] findITerm QN] getNet]]
  }
  if {$load eq "NULL"} { utl::error FLW 932 "Scan chain $index does not reach its scan output gate." }
  return [list $head $flops [$load getInst]]
}

# CHAINS AS STITCHED
# The domains follow SCAN_CHAINS.
set chains {}
set index 0
foreach {domain count} $::env(SCAN_CHAINS) {
  for {set n 0} {$n < $count} {incr n} {
    lassign [trace_chain $index] head flops gate
    lappend chains [list $domain $head $flops $gate]
    incr index
  }
}

# CLOCK TREE ORDER
# Each domain's flops in the order of its clock tree, from the root mux down, with a leaf's flops in a row.
foreach {domain count} $::env(SCAN_CHAINS) {
  set mux_net [[[$block findInst u_${domain}_clock_mux.u_select] findITerm Y] getNet]
  lassign [tree_order $mux_net $domain] sum total order
  set members {}
  foreach chain $chains {
    lassign $chain chain_domain head flops
    if {$chain_domain eq $domain} { lappend members {*}$flops }
  }
  set domain_of_flop {}
  foreach flop $members { dict set domain_of_flop [$flop getName] 1 }
  set in_tree {}
  foreach flop $order {
    if {[dict exists $domain_of_flop [$flop getName]]} { lappend in_tree $flop }
  }
  if {[llength $in_tree] != [llength $members]} {
    utl::error FLW 933 "Clock tree of $domain reaches [llength $in_tree] of its [llength $members] chained flops."
  }
  dict set tree_order_of $domain $in_tree
}

# Flops within a leaf, nearest first
foreach {domain count} $::env(SCAN_CHAINS) {
  set order [dict get $tree_order_of $domain]
  set result {}
  set x 0
  set y 0
  set start 0
  while {$start < [llength $order]} {
    set leaf $::leaf_of([[lindex $order $start] getName])
    set end $start
    while {$end + 1 < [llength $order] && $::leaf_of([[lindex $order [expr {$end + 1}]] getName]) eq $leaf} { incr end }
    set group [path_through [lrange $order $start $end] $x $y]
    lappend result {*}$group
    lassign [location [lindex $group end]] x y
    set start [expr {$end + 1}]
  }
  dict set tree_order_of $domain $result
}

# CUT INTO CHAINS
# Each chain keeps its length. A chain that would end on a synchronizer's first stage, or on a flop that takes an
# asynchronous input, ends on its last other flop instead.
set domain_of {}
foreach chain $chains {
  foreach flop [lindex $chain 2] { dict set domain_of [$flop getName] [lindex $chain 0] }
}
set reordered {}
set position {}
foreach chain $chains {
  lassign $chain domain head flops gate
  set taken [expr {[dict exists $position $domain] ? [dict get $position $domain] : 0}]
  set order [lrange [dict get $tree_order_of $domain] $taken [expr {$taken + [llength $flops] - 1}]]
  dict set position $domain [expr {$taken + [llength $flops]}]
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set source [data_source [lindex $order $last]]
    if {$source eq "NULL"} break
    if {[$source getObjectType] == $::odb::dbBTermObj} {
      if {[$source getName] ni $::env(ASYNC_INPUTS)} break
    } elseif {![is_flop $source] || ![dict exists $domain_of [$source getName]] || \
              [dict get $domain_of [$source getName]] eq $domain} {
      break
    }
  }
  set tail [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $tail]]
  lappend reordered [list $domain $head $flops $gate $order]
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $reordered {
  lassign $chain domain head old_order gate order
  lassign [count_links $old_order] old_leaf old_region old_other
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous

  # The output gate moves beside the new last flop and is legalized below
  lassign [location [lindex $order end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  lassign [count_links $order] leaf region other
  utl::info FLW 934 [format "Scan chain %d: %s, %d flops, links within a leaf %d (was %d), within a region %d (was %d),\
  across regions %d (was %d)." $index $domain [llength $order] $leaf $old_leaf $region $old_region $other $old_other]
  puts $report "chain $index $domain [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  incr index
}
close $report

# Every chain must trace from its port through the new order to its own output gate
set index 0
foreach chain $reordered {
  lassign $chain domain head old_order gate order
  lassign [trace_chain $index] traced_head traced gate_found
  if {$gate_found ne $gate || [lmap flop $traced {$flop getName}] ne [lmap flop $order {$flop getName}]} {
    utl::error FLW 935 "Scan chain $index does not follow its new order."
  }
  incr index
}

detailed_placement
estimate_parasitics -placement
