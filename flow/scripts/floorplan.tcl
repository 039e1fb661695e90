set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACROS BY ROLE
set captures {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {capture_([de][0-9])} $name -> tag]} {
    dict set captures $tag $inst
  } elseif {[regexp {bank(?:_|\\?\[)?([0-9])} $name -> tag]} {
    dict set banks $tag $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $captures] != 8 || [dict size $banks] != 8} {
  utl::error FLW 902 "Expected 8 capture macros and 8 banks, found [dict size $captures] and [dict size $banks]."
}

# Place two macros either side of a pin channel centred on x. Every macro has its pins on the west edge, so the
# west one of the pair is mirrored to face the channel.
proc place_pair {west east centre bottom} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$west getMaster] getWidth]
  set channel [um $::env(MACRO_CHANNEL_UM)]
  set west_x [expr {$centre - $channel / 2 - $width}]
  set east_x [expr {$centre + $channel / 2}]
  foreach {inst x orient} [list $west $west_x MY $east $east_x R0] {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}]] \
      -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# SOUTH BAND, CAPTURE MACROS
# Decision and error words of symbols 0 to 31 lie west of the centre, those of symbols 32 to 63 east.
set core_width [expr {[$core xMax] - [$core xMin]}]
set capture_y [expr {[$core yMin] + [um $::env(CAPTURE_BAND_Y_UM)]}]
set capture_order {e0 e1 d0 e2 e3 d1 e4 e5}
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {[$core xMin] + (2 * $pair + 1) * $core_width / 8}]
  place_pair [dict get $captures [lindex $capture_order [expr {2 * $pair}]]] \
    [dict get $captures [lindex $capture_order [expr {2 * $pair + 1}]]] $centre $capture_y
}

# NORTH BAND, ACCUMULATOR BANKS
# Flush with the north edge of the core, from BANK_WEST_X_UM eastward. The east tenth of the core is left to the
# allocator beside the tap port.
set bank_master [[dict get $banks 0] getMaster]
set pair_width [expr {2 * [$bank_master getWidth] + [um $::env(MACRO_CHANNEL_UM)]}]
set bank_y [expr {[$core yMax] - [$bank_master getHeight]}]
set first [expr {[$core xMin] + [um $::env(BANK_WEST_X_UM)] + $pair_width / 2}]
set last [expr {[$core xMax] - $core_width / 10 - $pair_width / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$first + $pair * ($last - $first) / 3}]
  place_pair [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]] $centre $bank_y
}

# place_macro snaps a macro to its pins' tracks, which can lift a bank a few nanometres past the core's north
# edge. Such a bank is moved down by whole track pitches until it fits.
set track_pitch [um 0.048]
foreach inst [dict values $banks] {
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - $track_pitch}]
    $inst setPlacementStatus FIRM
  }
}

# HALOS AND CHANNEL MOUTHS
# The halo keeps cells off the macro edges. The soft blockages keep the global placer out of the channel
# mouths, so that the macro pin nets can leave the channels, while repair may still put buffers there.
set halo [um $::env(MACRO_HALO_UM)]
set mouth [um 4.0]
set macros [concat [dict values $captures] [dict values $banks]]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set channel_west [$box xMax]
  set channel_east [expr {$channel_west + [um $::env(MACRO_CHANNEL_UM)]}]
  if {[$box yMin] - $mouth >= [$core yMin]} {
    set blockage [odb::dbBlockage_create $block $channel_west [expr {[$box yMin] - $mouth}] $channel_east [$box yMin]]
    $blockage setSoft
  }
  if {[$box yMax] + $mouth <= [$core yMax]} {
    set blockage [odb::dbBlockage_create $block $channel_west [$box yMax] $channel_east [expr {[$box yMax] + $mouth}]]
    $blockage setSoft
  }
}

# PINS FROM THE PIN ORDER FILE
proc expand_pins {words} {
  set names {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base from to]} {
      set step [expr {$from <= $to ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

set pitch [um 0.48]
set edges [dict create \
  south [list [$die xMin] [$die xMax]] north [list [$die xMin] [$die xMax]] \
  west [list [$die yMin] [$die yMax]] east [list [$die yMin] [$die yMax]]]

set groups {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend groups [list [lindex $line 0] [lindex $line 1] [expand_pins [lrange $line 2 end]]]
}
close $file

# Centres of the macros named as anchors, by side, to bound the stretch each one gets
set anchor_centres {}
foreach group $groups {
  lassign $group side anchor pins
  if {[string is double $anchor] || [regexp {^[\d.]+-[\d.]+$} $anchor]} continue
  set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $anchor]
  if {[llength $matches] != 1} {
    utl::error FLW 903 "Pin anchor $anchor matches [llength $matches] macros."
  }
  set box [[$block findInst [lindex $matches 0]] getBBox]
  set centre [expr {$side in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict set anchor_centres $anchor [list $side $centre]
}

set placed {}
foreach group $groups {
  lassign $group side anchor pins
  lassign [dict get $edges $side] edge_min edge_max
  set length [expr {$edge_max - $edge_min}]
  set count [llength $pins]
  if {[regexp {^([\d.]+)-([\d.]+)$} $anchor -> from to]} {
    set start [expr {$edge_min + $from * $length}]
    set step [expr {($to - $from) * $length / max(1, $count - 1)}]
  } elseif {[string is double $anchor]} {
    set step $pitch
    set start [expr {$edge_min + $anchor * $length - ($count - 1) * $pitch / 2}]
  } else {
    lassign [dict get $anchor_centres $anchor] anchor_side centre
    set nearest $length
    dict for {other entry} $anchor_centres {
      lassign $entry other_side other_centre
      if {$other ne $anchor && $other_side eq $side} {
        set nearest [expr {min($nearest, abs($other_centre - $centre))}]
      }
    }
    set stretch [expr {0.8 * $nearest}]
    set step [expr {$stretch / max(1, $count - 1)}]
    set start [expr {$centre - $stretch / 2}]
  }
  if {$step < [um 0.192]} {
    utl::error FLW 904 "Pins of $anchor on the $side edge stand [expr {double($step) / $dbu}] um apart."
  }
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 905 "Pin $pin of the pin order file is no port of the design."
    }
    set along [expr {double(round($start + $index * $step)) / $dbu}]
    switch $side {
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]]; set layer M5 }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set layer M5 }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along]; set layer M4 }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set layer M4 }
    }
    set size [expr {$layer eq "M5" ? {0.024 0.6} : {0.6 0.024}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $pin $side
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 906 "Port [$bterm getName] is missing from the pin order file."
  }
}
