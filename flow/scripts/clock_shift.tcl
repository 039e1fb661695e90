proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Clock pins of flops and macros below a net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {muxes property} {
  set sum 0.0
  set count 0
  foreach mux $muxes {
    foreach sink [clock_sinks [[[[ord::get_db_block] findInst $mux.u_select] findITerm Y] getNet]] {
      set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set value [get_property $pin $property]
      if {$value eq "" || ![string is double $value] || abs($value) > 1e9} continue
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# SHIFT MODE PROBE
# In shift mode clk_scan clocks all three domains through the root muxes. It is timed under a probe clock of its
# own, kept apart from the functional clocks, while the functional constraints stay loaded.
proc open_shift_probe {} {
  set_case_analysis 1 [get_ports scan_mode]
  unset_case_analysis [get_ports clk_scan]
  create_clock -name clk_scan_probe -period 10000 [get_ports clk_scan]
  set_propagated_clock [get_clocks clk_scan_probe]
}

proc close_shift_probe {} {
  delete_clock [get_clocks clk_scan_probe]
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports clk_scan]
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# The flow repairs hold in functional mode only. Shift paths between domains and at the ports are repaired under
# the probe clock. The shift SDC counts every port delay from the mean clock arrival at the registers, and the
# probe gives it as a number, the mean early arrival, with the shift SDC's minimum of 0 ps. With only_report set,
# the worst hold slack at each corner is printed and nothing is repaired.
proc repair_shift_hold {margin {only_report 0}} {
  set all_muxes {u_core_clock_mux u_rx_clock_mux u_ring_clock_mux}
  set early_mean [mean_arrival $all_muxes arrival_min_rise]
  puts [format "Shift mode mean early arrival %.1f ps" $early_mean]
  set_clock_groups -name shift_probe -asynchronous -group [get_clocks clk_scan_probe] \
    -group [get_clocks {clk_core clk_rx clk_ring}]
  set_clock_uncertainty -hold $::env(CLOCK_SHIFT_HOLD_UNCERTAINTY_PS) [get_clocks clk_scan_probe]
  set shift_inputs [get_ports -quiet {scan_in[*] cap_data[*] cap_valid tap_ready ring_in_data[*] ring_in_frame}]
  set shift_outputs [get_ports -quiet {scan_out[*] cap_req cap_lane[*] tap_assign[*] tap_lane[*] tap_valid \
    ring_out_data[*] ring_out_frame}]
  unset_case_analysis [get_ports {scan_in[*]}]
  set_input_delay -add_delay -clock clk_scan_probe -min $early_mean $shift_inputs
  set_output_delay -add_delay -clock clk_scan_probe -min [expr {-$early_mean}] $shift_outputs
  if {$only_report} {
    foreach corner $::env(CORNERS) {
      puts [format "shift mode probe, %s: hold %.1f ps" $corner [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    }
  } else {
    report_worst_slack -min -digits 1
    repair_timing -hold -hold_margin $margin -verbose
    report_worst_slack -min -digits 1
  }
  unset_input_delay -clock clk_scan_probe $shift_inputs
  unset_output_delay -clock clk_scan_probe $shift_outputs
  unset_clock_groups -asynchronous -name shift_probe
  close_shift_probe
}
