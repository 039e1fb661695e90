# LIMITS
set max_arc_error_ps 3.0
set max_pin_offset_um 0.001

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 2
}

# VIEWS OF ONE CORNER AND MODE
foreach name {VIEWS_DIR CHECK_ODB VIEW_LABEL VIEW_MODE FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set views $::env(VIEWS_DIR)
set label $::env(VIEW_LABEL)
set mode $::env(VIEW_MODE)
if {$label ni {SS TT FF}} { fail "no corner $label" }
if {$mode ni {func shift}} { fail "no mode $mode" }
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/medora_prp.lef"}]
set lib_file [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/medora_prp_$label.lib"}]
set spef_file $views/medora_prp_$label.spef
foreach file [list $::env(CHECK_ODB) $lef_file $lib_file $spef_file sdc/medora_prp_$mode.sdc] {
  if {![file isfile $file]} { fail "no file $file" }
}

# KIT AT THE CORNER
# The block's own timing is measured before its views are loaded. With the abstract and the Liberty cell of the
# same name loaded first, the port nets were timed without their wire.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${label}_nldm_211120.lib.gz INVBUF_${vt}_${label}_nldm_220122.lib.gz \
                  OA_${vt}_${label}_nldm_211120.lib.gz SEQ_${vt}_${label}_nldm_220123.lib \
                  SIMPLE_${vt}_${label}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(CHECK_ODB)

# THE BLOCK'S OWN TIMING IN THIS MODE
# The mode's constraints without set_driving_cell, as the views take them, and scan_en free in shift mode
set clocks [dict get {func {clk_core clk_rx clk_ring} shift {clk_scan}} $mode]
set source [open sdc/medora_prp_$mode.sdc]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/views"}]
file mkdir $work
set own_sdc $work/medora_prp_$mode.sdc
set stream [open $own_sdc w]
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell*" $line]} continue
  if {$mode eq "shift" && [regexp {^set_case_analysis 1 \[get_ports scan_en\]} $line]} continue
  puts $stream $line
}
close $source
close $stream
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $own_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Arcs that the block's own timing has in this mode, with the mode's own port delays and exceptions: setup, and
# hold unless a false path removes it, on an input that reaches a register of the mode's clocks, and
# clock-to-output on an output launched by one
set expected {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [get_ports -quiet [$bterm getName]]
  if {$port eq "" || [get_full_name $port] in $clocks} continue
  if {[get_property $port direction] eq "input"} {
    foreach {side type} {max setup_rising min hold_rising} {
      set path [find_timing_paths -from $port -path_delay $side]
      if {$path eq "" || [get_property $path endpoint_clock] eq ""} continue
      set clock [get_name [get_property $path endpoint_clock]]
      if {$clock in $clocks} { lappend expected [list [get_full_name $port] $clock $type rise_constraint] }
    }
  } elseif {[get_property $port direction] eq "output"} {
    set path [find_timing_paths -to $port -path_delay max]
    if {$path eq "" || [get_property $path startpoint_clock] eq ""} continue
    set clock [get_name [get_property $path startpoint_clock]]
    if {$clock in $clocks} { lappend expected [list [get_full_name $port] $clock rising_edge cell_rise] }
  }
}

source flow/scripts/port_timing.tcl
if {[catch {read_liberty_arcs $lib_file} arcs]} { fail "$lib_file cannot be parsed: $arcs" }
set mode_arcs {}
dict for {key tables} $arcs {
  lassign $key pin related type
  if {$related in $clocks || ($related eq "" && $pin in $clocks) || ($mode eq "shift" && $related eq "scan_en")} {
    dict set mode_arcs $key $tables
  }
}
set measured [measure_input_arcs $mode_arcs]
foreach clock $clocks {
  set measured [dict merge $measured [measure_clock_insertion $clock]]
}

# Outputs at one load of their table, because each load needs the SPEF read again
set position 3
set measured [dict merge $measured [measure_output_arcs $mode_arcs $spef_file $position]]

# VIEWS BESIDE THE KIT
read_lef $lef_file
if {[catch {read_liberty $lib_file} message]} { fail "$lib_file does not read: $message" }
set cell [get_lib_cells -quiet medora_prp_$label/medora_prp]
if {$cell eq ""} { fail "$lib_file has no cell medora_prp in library medora_prp_$label" }

set errors 0
proc error_found {message} {
  global errors
  puts "  $message"
  incr errors
}

# PORTS
# Every signal port of the database is a pin of the abstract, on the same layer, the same side and at the same
# place, and a pin of the Liberty cell in the same direction
set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster medora_prp]
if {$master eq "NULL"} { fail "$lef_file has no macro medora_prp" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error_found "abstract size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]]\
    differs from the die"
}

proc edge_of {box width height} {
  set distances [list [$box xMin] west [expr {$width - [$box xMax]}] east [$box yMin] south \
                   [expr {$height - [$box yMax]}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

set ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} { error_found "$port is missing from the abstract"; continue }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$mterm getSigType] ne [$bterm getSigType]} { error_found "$port is no [$bterm getSigType] pin in the abstract" }
    continue
  }
  lappend ports $port

  set placed [lindex [$bterm getBPins] 0]
  set placed_box [lindex [$placed getBoxes] 0]
  set abstract_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set placed_layer [[$placed_box getTechLayer] getName]
  set abstract_layer [[$abstract_box getTechLayer] getName]
  if {$abstract_layer ne $placed_layer} { error_found "$port is on $abstract_layer in the abstract, on $placed_layer placed" }
  set placed_edge [edge_of $placed_box [$die dx] [$die dy]]
  set abstract_edge [edge_of $abstract_box [$master getWidth] [$master getHeight]]
  if {$abstract_edge ne $placed_edge} { error_found "$port is on the $abstract_edge edge in the abstract, $placed_edge placed" }
  foreach corner {xMin yMin xMax yMax} {
    set offset [ord::dbu_to_microns [expr {abs([$abstract_box $corner] - [$placed_box $corner])}]]
    if {$offset > $max_pin_offset_um} { error_found "$port lies $offset um from its place in the abstract"; break }
  }

  set pin [get_lib_pins -quiet medora_prp_$label/medora_prp/$port]
  if {$pin eq ""} { error_found "$port is missing from the Liberty cell"; continue }
  set direction [string tolower [$bterm getIoType]]
  if {[get_property $pin direction] ne $direction} {
    error_found "$port is [get_property $pin direction] in the Liberty cell, $direction placed"
  }
}

# Obstructions cover the whole block on every routing layer
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
        [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} { set covered 1 }
  }
  if {!$covered} { error_found "the abstract leaves $layer open over the block" }
}

# LIBERTY ARCS
# Each port has an arc in some mode, except scan_mode, which is static in both. A clock has its insertion.
set with_arcs {}
dict for {key tables} $arcs {
  lassign $key pin related type
  dict set with_arcs $pin 1
  if {$related ne "" && $related ni {clk_core clk_rx clk_ring clk_scan scan_en}} {
    error_found "$pin has an arc related to $related"
  }
}
foreach port $ports {
  if {$port ne "scan_mode" && ![dict exists $with_arcs $port]} { error_found "$port has no timing arc" }
}
foreach clock {clk_core clk_rx clk_ring clk_scan} {
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $arcs [list $clock "" $type cell_rise]]} { error_found "$clock has no $type" }
  }
}

foreach key $expected {
  if {![dict exists $arcs $key]} { error_found "[join $key /] is missing from the Liberty view" }
}

# EVERY ARC AGAINST THE BLOCK'S OWN TIMING
set compared 0
set worst 0.0
dict for {key tables} $mode_arcs {
  lassign $key pin related type table
  if {[string match "*_transition" $table]} continue
  lassign $tables index values
  set view [expr {$index eq "" ? [lindex $values 0] : [lindex $values $position]}]
  if {![dict exists $measured $key]} { error_found "[join $key /] has no path in the block's own timing"; continue }
  set own [lindex [dict get $measured $key] 0]
  set difference [expr {abs($view - $own)}]
  set worst [expr {max($worst, $difference)}]
  incr compared
  if {$difference > $max_arc_error_ps} {
    error_found [format "%s is %.2f ps in the Liberty view, %.2f ps in the block's own timing" [join $key /] $view $own]
  }
}

puts [format "views %s %s: %d ports, %d arcs compared, worst difference %.2f ps, %d errors" \
        $label $mode [llength $ports] $compared $worst $errors]
if {$errors > 0} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS"
