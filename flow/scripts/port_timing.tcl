# An arc is keyed {port related_pin timing_type table}. Every figure counts from the clock's edge at its port,
# without uncertainty, which the chip adds itself, and with the derates of the mode's constraints.

# LIBERTY ARCS
# Every table of every timing group in a Liberty file written by write_timing_model, as {index values}
proc read_liberty_arcs {file} {
  set stream [open $file]
  set arcs {}
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\);$} $line -> numbers]} {
      dict set arcs [list $pin $related $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
    } elseif {[regexp {values|index_1|related_pin|timing_type} $line]} {
      error "$file: cannot read '[string trim $line]'"
    }
  }
  close $stream
  return $arcs
}

# INPUTS
# Setup and hold of every input arc named, each against its own related clock. The asynchronous reset inputs
# lose their path exceptions here, so that their arcs count the clock insertion as the model writer counts it.
proc measure_input_arcs {arcs} {
  set_clock_uncertainty 0 [all_clocks]
  dict for {key tables} $arcs {
    lassign $key pin related type
    if {$type in {setup_rising hold_rising}} {
      set_input_delay 0 -clock [get_clocks $related] [get_ports $pin]
      unset_path_exceptions -from [get_ports $pin]
    }
  }

  set measured {}
  dict for {key tables} $arcs {
    lassign $key pin related type table
    if {$type ni {setup_rising hold_rising}} continue
    set clock [get_clocks $related]
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    set path [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay $side]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    dict set measured $key [expr {$side eq "max" ? [get_property $clock period] - $slack : -$slack}]
  }
  return $measured
}

# OUTPUTS
# Clock-to-output and input-to-output delay of every output arc named, at the loads of its table's index that
# positions selects. OpenSTA times a load set after read_spef as a lumped load without the net's wire, so the
# SPEF is read again after each.
proc measure_output_arcs {arcs spef positions} {
  set_clock_uncertainty 0 [all_clocks]
  set outputs {}
  dict for {key tables} $arcs {
    lassign $key pin related type table
    if {$type ni {rising_edge combinational} || $table ni {cell_rise cell_fall}} continue
    if {$type eq "rising_edge"} {
      set_output_delay 0 -clock [get_clocks $related] [get_ports $pin]
    } else {
      set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $related]
      set_output_delay 0 -clock [lindex [all_clocks] 0] -add_delay [get_ports $pin]
    }
    dict set outputs $pin [lindex $tables 0]
  }

  set measured {}
  foreach position $positions {
    dict for {pin loads} $outputs {
      set_load [lindex $loads $position] [get_ports $pin]
    }
    read_spef $spef
    dict for {key tables} $arcs {
      lassign $key pin related type table
      if {$type ni {rising_edge combinational} || $table ni {cell_rise cell_fall}} continue
      set port [get_ports $pin]
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set from [expr {$type eq "combinational" ? [list -from [get_ports $related]] : {}}]
      set path [find_timing_paths {*}$from -to $port -${edge}_through $port -path_delay max]
      if {$path eq ""} continue
      dict lappend measured $key [get_property [lindex [get_property $path points] end] arrival]
    }
  }
  return $measured
}

# CLOCK INSERTION
# The earliest and latest arrival of each edge at the clock's sinks, from report_clock_latency
proc measure_clock_insertion {clock_name} {
  with_output_to_variable text "report_clock_latency -clock $clock_name"
  set measured {}
  set edge ""
  foreach line [split $text \n] {
    regexp {^(rise|fall) -> } $line -> edge
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set measured [list $clock_name "" min_clock_tree_path cell_$edge] $early
      dict set measured [list $clock_name "" max_clock_tree_path cell_$edge] $late
    }
  }
  return $measured
}
