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

proc location {flop} {
  lassign [$flop getLocation] x y
  return [list $x $y]
}

# Flops below a clock net. Each flop records its leaf driver and its region, the gate or free-branch root above it.
proc tree_flops {net region} {
  set driver [output_of_net $net]
  set flops {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
      set ::leaf_of([$inst getName]) $driver
      set ::region_of([$inst getName]) $region
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set child_region $region
      if {[string match ICG* $master] || [string match clk_*_free* [$inst getName]]} { set child_region [$inst getName] }
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend flops {*}[tree_flops [$output getNet] $child_region]
    }
  }
  return $flops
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

# Link length with a steep penalty above the link limit, so that the tour trades a little total wire for no
# long link
proc link_cost {a b} {
  set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  return [expr {$distance + 4.0 * max(0.0, $distance - $::link_limit)}]
}

# Open tour through points from a fixed start, towards an optional fixed end: nearest neighbour, then 2-opt.
# Returns the indices of the points in tour order.
proc short_tour {points start end} {
  set remaining {}
  for {set i 0} {$i < [llength $points]} {incr i} { lappend remaining $i }
  set order {}
  set here $start
  while {[llength $remaining] > 0} {
    set best 0
    set best_cost -1
    for {set k 0} {$k < [llength $remaining]} {incr k} {
      set cost [link_cost $here [lindex $points [lindex $remaining $k]]]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $k
        set best_cost $cost
      }
    }
    set index [lindex $remaining $best]
    lappend order $index
    set here [lindex $points $index]
    set remaining [lreplace $remaining $best $best]
  }
  set count [llength $order]
  if {$count < 3 || $count > $::tour_max_points} { return $order }

  # 2-opt: reverse order[i..j] when that shortens the links at both ends of the run
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $start : [lindex $points [lindex $order [expr {$i - 1}]]]}]
      set first [lindex $points [lindex $order $i]]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lindex $points [lindex $order $j]]
        if {$j == $count - 1} {
          if {$end eq ""} {
            set change [expr {[link_cost $before $last] - [link_cost $before $first]}]
          } else {
            set change [expr {[link_cost $before $last] + [link_cost $first $end] - [link_cost $before $first] - [link_cost $last $end]}]
          }
        } else {
          set after [lindex $points [lindex $order [expr {$j + 1}]]]
          set change [expr {[link_cost $before $last] + [link_cost $first $after] - [link_cost $before $first] - [link_cost $last $after]}]
        }
        if {$change < -1e-6} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set first [lindex $points [lindex $order $i]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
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

# TOUR BY POSITION
# Each domain's flops are grouped by region and, within a region, by leaf buffer. The regions follow one short
# tour from the scan_in side, entered and left through the leaves where they touch, so that a domain crosses
# regions about once for each region. Within a region the leaves, and within a leaf the flops, follow a short tour
# from the last flop towards the next group. Links within a leaf and across leaves of one region share all but
# the last few picoseconds of clock path, so their hold is cheap.
set dbu [$block getDbUnitsPerMicron]
set ::link_limit [expr {40 * $dbu}]
set ::tour_max_points 400
set first_chain 0
foreach {domain count} $::env(SCAN_CHAINS) {
  set mux_net [[[$block findInst u_${domain}_clock_mux.u_select] findITerm Y] getNet]
  set in_tree {}
  foreach flop [tree_flops $mux_net $domain] { dict set in_tree [$flop getName] 1 }
  set members {}
  foreach chain [lrange $chains $first_chain [expr {$first_chain + $count - 1}]] {
    lappend members {*}[lindex $chain 2]
  }
  foreach flop $members {
    if {![dict exists $in_tree [$flop getName]]} {
      utl::error FLW 933 "Clock tree of $domain does not reach chained flop [$flop getName]."
    }
  }

  set leaves {}
  set region_leaves {}
  foreach flop $members {
    set leaf $::leaf_of([$flop getName])
    if {![dict exists $leaves $leaf]} { dict lappend region_leaves $::region_of([$flop getName]) $leaf }
    dict lappend leaves $leaf $flop
  }
  set leaf_center {}
  dict for {leaf flops} $leaves { dict set leaf_center $leaf [centroid $flops] }

  # Region tour, where the gap between two regions is that between their nearest leaves
  set regions [dict keys $region_leaves]
  set start [port_location "scan_in\[$first_chain\]"]
  set gap {}
  set entry {}
  foreach from $regions {
    foreach to $regions {
      if {$from eq $to} continue
      set best_cost -1
      foreach a [dict get $region_leaves $from] {
        foreach b [dict get $region_leaves $to] {
          set cost [link_cost [dict get $leaf_center $a] [dict get $leaf_center $b]]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best_cost $cost
            dict set entry $from $to [dict get $leaf_center $b]
          }
        }
      }
      dict set gap $from $to $best_cost
    }
    set best_cost -1
    foreach leaf [dict get $region_leaves $from] {
      set cost [link_cost $start [dict get $leaf_center $leaf]]
      if {$best_cost < 0 || $cost < $best_cost} { set best_cost $cost }
    }
    dict set gap start $from $best_cost
  }
  set region_order {}
  set here start
  set remaining $regions
  while {[llength $remaining] > 0} {
    set best 0
    for {set k 1} {$k < [llength $remaining]} {incr k} {
      if {[dict get $gap $here [lindex $remaining $k]] < [dict get $gap $here [lindex $remaining $best]]} { set best $k }
    }
    set here [lindex $remaining $best]
    lappend region_order $here
    set remaining [lreplace $remaining $best $best]
  }
  set count_regions [llength $region_order]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count_regions - 1} {incr i} {
      set before [expr {$i == 0 ? "start" : [lindex $region_order [expr {$i - 1}]]}]
      for {set j [expr {$i + 1}]} {$j < $count_regions} {incr j} {
        set first [lindex $region_order $i]
        set last [lindex $region_order $j]
        set change [expr {[dict get $gap $before $last] - [dict get $gap $before $first]}]
        if {$j < $count_regions - 1} {
          set after [lindex $region_order [expr {$j + 1}]]
          set change [expr {$change + [dict get $gap $first $after] - [dict get $gap $last $after]}]
        }
        if {$change < -1e-6} {
          set region_order [lreplace $region_order $i $j {*}[lreverse [lrange $region_order $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }

  # Leaves within each region, then flops within each leaf
  set here $start
  set order {}
  for {set r 0} {$r < [llength $region_order]} {incr r} {
    set region [lindex $region_order $r]
    set target [expr {$r + 1 < [llength $region_order] ? [dict get $entry $region [lindex $region_order [expr {$r + 1}]]] : ""}]
    set region_list [dict get $region_leaves $region]
    set points [lmap leaf $region_list {dict get $leaf_center $leaf}]
    set leaf_order [lmap i [short_tour $points $here $target] {lindex $region_list $i}]
    for {set l 0} {$l < [llength $leaf_order]} {incr l} {
      set flops [dict get $leaves [lindex $leaf_order $l]]
      set next [expr {$l + 1 < [llength $leaf_order] ? [dict get $leaf_center [lindex $leaf_order [expr {$l + 1}]]] : $target}]
      set points [lmap flop $flops {location $flop}]
      set flop_order [lmap i [short_tour $points $here $next] {lindex $flops $i}]
      lappend order {*}$flop_order
      set here [location [lindex $flop_order end]]
    }
  }
  dict set tree_order_of $domain $order
  incr first_chain $count
}

# CUT INTO CHAINS
# The tour is cut into pieces of the stitched chain lengths. Pieces of equal length go to the chains whose scan
# ports lie nearest their ends, which keeps the port wires short. A piece that would end on a synchronizer's first
# stage, or on a flop that takes an asynchronous input, ends on its last other flop instead.
set domain_of {}
foreach chain $chains {
  foreach flop [lindex $chain 2] { dict set domain_of [$flop getName] [lindex $chain 0] }
}
set pieces {}
set position {}
set index 0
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
  lappend pieces [list $domain [llength $flops] [concat [lreplace $order $last $last] [list $tail]]]
  incr index
}

# Greedy assignment, cheapest pair first
set pairs {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  lassign [lindex $chains $c] domain head flops
  set scan_in [port_location "scan_in\[$c\]"]
  set scan_out [port_location "scan_out\[$c\]"]
  for {set p 0} {$p < [llength $pieces]} {incr p} {
    lassign [lindex $pieces $p] piece_domain length order
    if {$piece_domain ne $domain || $length != [llength $flops]} continue
    set cost [expr {[link_cost $scan_in [location [lindex $order 0]]] + [link_cost $scan_out [location [lindex $order end]]]}]
    lappend pairs [list $cost $c $p]
  }
}
set piece_of {}
set used {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost c p
  if {[dict exists $piece_of $c] || [dict exists $used $p]} continue
  dict set piece_of $c $p
  dict set used $p 1
}
set reordered {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  lassign [lindex $chains $c] domain head flops gate
  lappend reordered [list $domain $head $flops $gate [lindex $pieces [dict get $piece_of $c] 2]]
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
set link_wire 0.0
set port_wire 0.0
set long_links 0
set longest 0.0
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
  set chain_longest 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [location [lindex $order [expr {$i - 1}]]] x0 y0
    lassign [location [lindex $order $i]] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set link_wire [expr {$link_wire + $length}]
    set chain_longest [expr {max($chain_longest, $length)}]
    if {$length > 50.0} { incr long_links }
  }
  set longest [expr {max($longest, $chain_longest)}]
  lassign [port_location "scan_in\[$index\]"] px py
  lassign [location [lindex $order 0]] x0 y0
  lassign [port_location "scan_out\[$index\]"] qx qy
  set port_wire [expr {$port_wire + (abs($px - $x0) + abs($py - $y0) + abs($qx - $x) + abs($qy - $y)) / double($dbu)}]
  utl::info FLW 934 [format "Scan chain %d: %s, %d flops, links within a leaf %d (was %d), within a region %d (was %d),\
  across regions %d (was %d), longest link %.1f um." $index $domain [llength $order] $leaf $old_leaf $region $old_region \
  $other $old_other $chain_longest]
  puts $report "chain $index $domain [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  incr index
}
close $report
utl::info FLW 937 [format "Scan wire between flops %.0f um, between ports and chain ends %.0f um, longest link %.1f um,\
  %d links over 50 um." $link_wire $port_wire $longest $long_links]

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
