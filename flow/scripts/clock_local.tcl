set block [ord::get_db_block]

# Macro outlines, which no leaf net may reach across
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::macro_boxes [$inst getBBox] }
}

proc points_span {points indices} {
  set xs [lsort -real [lmap index $indices {lindex $points $index 0}]]
  set ys [lsort -real [lmap index $indices {lindex $points $index 1}]]
  expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / $::dbu}
}

proc points_centre {points indices} {
  set sum_x 0.0
  set sum_y 0.0
  foreach index $indices {
    set sum_x [expr {$sum_x + [lindex $points $index 0]}]
    set sum_y [expr {$sum_y + [lindex $points $index 1]}]
  }
  list [expr {$sum_x / [llength $indices]}] [expr {$sum_y / [llength $indices]}]
}

# Macro between the centre of a cluster and one of its sinks, sampled along the straight line
proc blocking_macro {points indices} {
  lassign [points_centre $points $indices] x0 y0
  foreach index $indices {
    lassign [lindex $points $index] x1 y1
    foreach box $::macro_boxes {
      for {set step 1} {$step < 16} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / 16.0}]
        set y [expr {$y0 + ($y1 - $y0) * $step / 16.0}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return $box }
      }
    }
  }
  return ""
}

# Leaf clusters of one tap. Sinks on the two sides of a macro are parted along the macro's long axis, so that
# each channel gets leaves of its own. A cluster over the sink count or wider than the leaf span is split into
# clusters of equal counts by bisection.
proc leaf_clusters {points indices} {
  set count [llength $indices]
  if {$count < 2} { return [list $indices] }
  set box [blocking_macro $points $indices]
  if {$box ne ""} {
    set axis [expr {[$box getDX] < [$box getDY] ? 0 : 1}]
    set middle [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set low {}
    set high {}
    foreach index $indices {
      if {[lindex $points $index $axis] < $middle} { lappend low $index } else { lappend high $index }
    }
    if {[llength $low] > 0 && [llength $high] > 0} {
      return [concat [leaf_clusters $points $low] [leaf_clusters $points $high]]
    }
  }
  set parts [expr {int(ceil($count / double($::env(CLOCK_LEAF_SINKS))))}]
  if {$parts < 2 && ($box ne "" || [points_span $points $indices] > $::env(CLOCK_LEAF_SPAN_UM))} { set parts 2 }
  if {$parts < 2} { return [list $indices] }
  set groups {}
  foreach pair [bisect $points $indices $parts 0] {
    lassign $pair index group
    dict lappend groups $group $index
  }
  set clusters {}
  dict for {group members} $groups {
    lappend clusters {*}[leaf_clusters $points $members]
  }
  return $clusters
}

# Groups of leaves for one driver each, split by bisection until each is within the leaf count and the span. A
# far leaf then ends up in a group of its own and loads no other group's net.
proc driver_groups {points indices} {
  set count [llength $indices]
  set parts [expr {int(ceil($count / double($::env(CLOCK_LOCAL_LEAVES))))}]
  if {$parts < 2 && $count > 1 && [points_span $points $indices] > $::env(CLOCK_LOCAL_SPAN_UM)} { set parts 2 }
  if {$parts < 2} { return [list $indices] }
  set split {}
  foreach pair [bisect $points $indices $parts 0] {
    lassign $pair index group
    dict lappend split $group $index
  }
  set groups {}
  dict for {group members} $split {
    lappend groups {*}[driver_groups $points $members]
  }
  return $groups
}

# LOCAL TREES OF CLK_CORE
# Every clk_core gate copy and free-branch root drives a strong buffer for each group of its leaf buffers, and
# each leaf buffer sits at the centroid of one cluster of its sinks. Every flop is then two cells below its gate
# or root, and every macro clock pin too, through its own buffer on the same net as the leaf buffers. The sizes
# are set in the finish hook, once the gates have their final cells.
set ::local_taps {}
set tap_count 0
set leaf_total 0
foreach net $::tap_nets {
  set root [[$net getFirstOutput] getInst]
  set input [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
  if {![string match clk_core_h_* [[[[$input getNet] getFirstOutput] getInst] getName]]} continue
  set sinks [clock_loads $net]
  if {[llength $sinks] == 0} continue
  set points [lmap sink $sinks {sink_point $sink}]
  set indices {}
  for {set index 0} {$index < [llength $points]} {incr index} { lappend indices $index }
  set clusters [leaf_clusters $points $indices]

  incr tap_count
  set leaves {}
  set sizes {}
  foreach members $clusters {
    lassign [points_centre $points $members] x y
    set leaf [clock_buffer $::env(CLOCK_LEAF_BUFFER) clk_core_leaf_${tap_count}_[llength $leaves] \
      [expr {$x / $::dbu}] [expr {$y / $::dbu}] $net [lmap index $members {lindex $sinks $index}]]
    lappend leaves [$leaf findITerm A]
    lappend sizes [llength $members]
  }

  # One driver for every group of nearby leaves. The drivers stand beside the gate, because a gate output that
  # ran out to drivers at their groups' centroids came up to 15 ps later.
  set leaf_points [lmap leaf $leaves {sink_point $leaf}]
  set groups {}
  foreach members [driver_groups $leaf_points [lsearch -all $leaves *]] {
    dict set groups [dict size $groups] [lmap index $members {lindex $leaves $index}]
  }
  set parts [dict size $groups]
  lassign [$root getLocation] x y
  set x [expr {($x + [[$root getMaster] getWidth]) / double($::dbu)}]
  set width [expr {[[[ord::get_db] findMaster $::env(CLOCK_LOCAL_DRIVER)] getWidth] / double($::dbu)}]
  dict for {group members} $groups {
    clock_buffer $::env(CLOCK_LOCAL_DRIVER) clk_core_local_${tap_count}_$group [expr {$x + $group * $width}] \
      [expr {$y / double($::dbu)}] $net $members
  }
  lappend ::local_taps $net
  incr leaf_total [llength $leaves]
  puts [format "Local tree below %s: %d sinks in %d leaves of %d to %d, %d drivers" [$root getName] \
    [llength $sinks] [llength $leaves] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $parts]
}
puts "Local trees of clk_core: $tap_count, with $leaf_total leaf buffers"
