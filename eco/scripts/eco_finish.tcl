source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTED) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc

# TIMING ON EXTRACTED PARASITICS
# Each corner reads the SPEF on its own, as in the route repair of release 1.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
foreach corner $::env(CORNERS) {
  puts [format "ECO, %s: setup %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
puts "Endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
puts "Pins over the slew limit [sta::max_slew_violation_count],\
  over the capacitance limit [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
