set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is estimated on M5 (19 ohm/um), between its upper
# levels on M6 and M7 and its leaf nets on the lower layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Buffer driving the given loads of a net, placed at (x, y) in microns. Its output net is a clock net of
# the given name.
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
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

# ROOT MUXES AT THE CLOCK PINS
# Each root mux, and any buffer that repair put between the pin and the mux, moves to the clock pin, so that
# the trunk starts at the pin. They are fixed there below, because the tree builder otherwise moves a root
# driver to the middle of its sinks and leaves a long wire from the pin.
set core [$block getCoreArea]
set fixed {}
foreach {port mux} {clk_core u_core_clock_mux clk_rx u_rx_clock_mux clk_ring u_ring_clock_mux} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        lappend fixed $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  foreach cell {u_select u_select_invert} {
    set inst [$block findInst $mux.$cell]
    $inst setLocation $x $y
    lappend fixed $inst
  }
}

# CLOCK CELLS
# The root muxes and the regional gates are swapped to stronger cells of the fastest threshold voltage, with
# the same function, because each one drives a trunk or a tree root.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match u_*_clock_mux.u_select [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
  } elseif {[string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  }
}

# GATE COPIES
# A region with more sinks, or a wider spread, than one local tree can reach in three levels (g_detect and
# g_alloc, about 1,500 sinks over 200 um, and the 220 um capture band) is split into clusters of nearby sinks.
# Each cluster gets a copy of the region's gate, with the same clock, enable and test enable, and its own
# output net. The function is unchanged, and every copy is placed at its cluster's centroid.
proc sink_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Number of clusters for a set of sink positions, by the sink count and the wider extent
proc cluster_count {points max_sinks max_span} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
  expr {max(int(ceil([llength $points] / double($max_sinks))), int(ceil($span / $max_span)), 1)}
}

# Cluster of each point, by recursive bisection at the median of the wider extent, so that the clusters are
# compact and hold equal numbers of sinks. k-means alone gave local trees of 216 to 606 sinks under one region.
proc bisect {points indices count first} {
  if {$count == 1} { return [lmap index $indices {list $index $first}] }
  set xs [lsort -real [lmap index $indices {lindex $points $index 0}]]
  set ys [lsort -real [lmap index $indices {lindex $points $index 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set order [lsort -command [list compare_axis $points $axis] $indices]
  set low [expr {$count / 2}]
  set cut [expr {round([llength $order] * double($low) / $count)}]
  concat [bisect $points [lrange $order 0 [expr {$cut - 1}]] $low $first] \
    [bisect $points [lrange $order $cut end] [expr {$count - $low}] [expr {$first + $low}]]
}

proc compare_axis {points axis left right} {
  set difference [expr {[lindex $points $left $axis] - [lindex $points $right $axis]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
}

proc cluster_members {points count} {
  set indices {}
  for {set index 0} {$index < [llength $points]} {incr index} { lappend indices $index }
  set members [lrepeat [llength $points] 0]
  foreach pair [bisect $points $indices $count 0] {
    lset members {*}$pair
  }
  return $members
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks [clock_loads $output]
  set points [lmap sink $sinks {sink_point $sink}]
  set copies [cluster_count $points $::env(CLOCK_GATE_MAX_SINKS) $::env(CLOCK_GATE_MAX_SPAN_UM)]
  if {$copies < 2} continue
  set members [cluster_members $points $copies]

  # The first cluster stays on the original gate, the others move to its copies
  set name [$gate getName]
  for {set index 1} {$index < $copies} {incr index} {
    set copy [odb::dbInst_create $block $gate_master ${name}_$index]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
    }
    set copy_net [odb::dbNet_create $block [$output getName]_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    lassign [lindex $points [lsearch $members $index]] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    set copy_nets($index) $copy_net
  }
  set sizes [lrepeat $copies 0]
  foreach sink $sinks index $members {
    lset sizes $index [expr {[lindex $sizes $index] + 1}]
    if {$index == 0} continue
    $sink disconnect
    $sink connect $copy_nets($index)
  }
  array unset copy_nets
  puts [format "Gate %s split into %d copies of %s sinks" $name $copies [join $sizes ", "]]
}

# GATE SITES
# Each regional gate goes to the centroid of its sinks, and its enable flop beside it, so that the local tree
# is short and the last hop of the enable is a few microns.
set sites {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $gate setLocation $x $y
  set name [lindex [split [$gate getName] .] 0]
  if {[string match *.u_icg [$gate getName]]} {
    foreach flop [$block getInsts] {
      if {[string match "${name}_enable_q*" [$flop getName]]} {
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth]}] $y
      }
    }
  }
  lappend sites [format "%-16s %4d sinks  site (%.1f, %.1f)" [regsub {\.u_icg} [$gate getName] ""] $count \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
puts "Regional gate sites:"
puts [join [lsort $sites] \n]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the flops of the same gate.
# Their clock pins are taken off here, and after the tree is built each gets a buffer of its own beside the
# pin, driven from the level above the leaf buffers of its own gate's tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# CLOCK TRUNK
# The trunk and its H are placed here, and the tree builder works only below their taps: the output of every
# regional gate and of every free-branch root. Distances are in microns.
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set core_y1 [expr {[$core yMax] / double($::dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set trunk_master $::env(CLOCK_TRUNK_BUFFER)
set tap_master $::env(CLOCK_TAP_BUFFER)
set ::trunk_nets {}
set ::tap_nets {}

# Free branch of each clock: the flops on the root mux's net get a root buffer of their own, at the same
# level as the regional gates, and the tree builder builds their tree below it.
proc free_root {mux_net name x y} {
  set loads {}
  foreach load [clock_loads $mux_net] {
    if {![is_gate $load]} { lappend loads $load }
  }
  set inst [clock_buffer $::env(CLOCK_TAP_BUFFER) $name $x $y $mux_net $loads]
  lappend ::tap_nets [[$inst findITerm Y] getNet]
  return $inst
}

# clk_core, from the root mux at the north-west pin to the distribution point at the core centre
set core_net [[$block findInst u_core_clock_mux.u_select] findITerm Y]
set core_net [$core_net getNet]

# The clk_core free branch (762 flops, the enable flops among them) spreads over the whole core. Its flops in
# each quadrant are split into clusters like a gate's sinks, and each cluster gets a root at its centroid,
# driven from the quadrant's H tap like a gate.
set free_loads {}
foreach load [clock_loads $core_net] {
  if {![is_gate $load]} { lappend free_loads $load }
}
foreach {quadrant dx dy} {sw -1 -1 se 1 -1 nw -1 1 ne 1 1} {
  set loads {}
  foreach load $free_loads {
    lassign [sink_point $load] x y
    if {($x < $centre_x * $::dbu ? -1 : 1) != $dx || ($y < $centre_y * $::dbu ? -1 : 1) != $dy} continue
    lappend loads $load
  }
  if {[llength $loads] == 0} continue
  set points [lmap load $loads {sink_point $load}]
  set count [cluster_count $points $::env(CLOCK_GATE_MAX_SINKS) $::env(CLOCK_FREE_MAX_SPAN_UM)]
  set members [expr {$count > 1 ? [cluster_members $points $count] : [lrepeat [llength $points] 0]}]
  for {set index 0} {$index < $count} {incr index} {
    set cluster_loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads point $points member $members {
      if {$member != $index} continue
      lappend cluster_loads $load
      set sum_x [expr {$sum_x + [lindex $point 0] / $::dbu}]
      set sum_y [expr {$sum_y + [lindex $point 1] / $::dbu}]
    }
    set size [llength $cluster_loads]
    if {$size == 0} continue
    set name clk_core_free_$quadrant[expr {$index ? "_$index" : ""}]
    set root [clock_buffer $tap_master $name [expr {$sum_x / $size}] [expr {$sum_y / $size}] $core_net $cluster_loads]
    lappend ::tap_nets [[$root findITerm Y] getNet]
    lappend fixed $root
    puts [format "Free-branch root %s at (%.1f, %.1f) for %d flops" $name [expr {$sum_x / $size}] \
      [expr {$sum_y / $size}] $size]
  }
}

# H taps at the centres of the four quadrants, at equal wire from the distribution buffer. Each feeds the
# regional gates and the free-branch roots of its quadrant.
foreach {quadrant dx dy} {sw -1 -1 se 1 -1 nw -1 1 ne 1 1} {
  set tap_x [expr {$centre_x + $dx * ($core_x1 - $core_x0) / 4}]
  set tap_y [expr {$centre_y + $dy * ($core_y1 - $core_y0) / 4}]
  set loads {}
  foreach load [clock_loads $core_net] {
    if {![is_gate $load] && ![string match clk_core_free_* [[$load getInst] getName]]} continue
    set box [[$load getInst] getBBox]
    set gate_x [expr {[$box xMin] / double($::dbu)}]
    set gate_y [expr {[$box yMin] / double($::dbu)}]
    if {($gate_x - $centre_x) * $dx >= 0 && ($gate_y - $centre_y) * $dy >= 0} { lappend loads $load }
  }
  if {[llength $loads] == 0} continue
  set tap [clock_buffer $tap_master clk_core_h_$quadrant $tap_x $tap_y $core_net $loads]
  lappend ::trunk_nets [[$tap findITerm Y] getNet]
  lappend fixed $tap
  puts [format "H tap %s at (%.1f, %.1f) feeds %d gates" $quadrant $tap_x $tap_y [llength $loads]]
}
set distribution [clock_buffer $::env(CLOCK_DISTRIBUTION_BUFFER) clk_core_distribution $centre_x $centre_y \
  $core_net [clock_loads $core_net]]
lappend ::trunk_nets [[$distribution findITerm Y] getNet]
lappend fixed $distribution

# Repeaters on the trunk, south from the pin and then east to the distribution point. The first stands beside
# the mux, so that the mux drives no long wire, and the others at equal spacing.
set mux_box [[$block findInst u_core_clock_mux.u_select] getBBox]
set start_x [expr {[$mux_box xMin] / double($::dbu)}]
set start_y [expr {[$mux_box yMin] / double($::dbu)}]
set south [expr {$start_y - $centre_y}]
set east [expr {$centre_x - $start_x}]
set repeaters [expr {int(ceil(($south + $east) / $::env(CLOCK_TRUNK_SPAN_UM)))}]
set step [expr {($south + $east) / $repeaters}]
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  set along [expr {$step * $index}]
  if {$along <= $south} {
    set x $start_x
    set y [expr {$start_y - $along}]
  } else {
    set x [expr {$start_x + $along - $south}]
    set y $centre_y
  }
  set repeater [clock_buffer $trunk_master clk_core_trunk_[expr {$index + 1}] $x $y $core_net \
    [clock_loads $core_net]]
  lappend ::trunk_nets [[$repeater findITerm Y] getNet]
  lappend fixed $repeater
  puts [format "Trunk repeater %d at (%.1f, %.1f)" [expr {$index + 1}] $x $y]
}
lappend ::trunk_nets $core_net

# clk_rx and clk_ring: the gate stays on the mux net and the free branch gets its root buffer beside the mux.
# Where the gate has copies, a buffer beside the mux drives them, because the mux cell is too weak for the
# wire along the capture band.
foreach {mux name} {u_rx_clock_mux clk_rx u_ring_clock_mux clk_ring} {
  set mux_inst [$block findInst $mux.u_select]
  set mux_net [[$mux_inst findITerm Y] getNet]
  set box [$mux_inst getBBox]
  set x [expr {[$box xMax] / double($::dbu) + 1}]
  set y [expr {[$box yMin] / double($::dbu)}]
  lappend fixed [free_root $mux_net ${name}_free $x $y]
  set gates {}
  foreach load [clock_loads $mux_net] {
    if {[is_gate $load]} { lappend gates $load }
  }
  if {[llength $gates] > 1} {
    set distribution [clock_buffer $tap_master ${name}_distribution [expr {$x + 2}] $y $mux_net $gates]
    lappend ::trunk_nets [[$distribution findITerm Y] getNet]
    lappend fixed $distribution
  }
}

# Gate outputs are the other taps
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend ::tap_nets [[$gate findITerm GCLK] getNet]
    lappend fixed $gate
  }
}

source [file join [file dirname [info script]] clock_local.tcl]

detailed_placement

# Roots, trunk and gates are fixed once they are legal, because the tree builder would move them.
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# TREE BUILDER BELOW THE TAPS
# Only the listed nets get a tree, those of clk_rx and clk_ring. A gated net left out of the list and out of the
# local trees would keep all its flops on the gate.
set builder_nets {}
foreach net $::tap_nets {
  if {$net ni $::local_taps} { lappend builder_nets [$net getName] }
}
set ::env(CTS_ARGS) [list -clk_nets $builder_nets -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
puts "Tree builder taps: [llength $builder_nets]"

# TRUNK LAYERS
# The global router keeps clock nets above the leaf level, the trunk and H among them, on M6 and M7, where the
# resistance per micron is about 60% of M5's. Leaf nets stay on the signal layers.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
