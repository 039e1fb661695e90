source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(REPORT_ODB)
read_db $database
read_sdc sdc/medora_prp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CELL COUNTS
# Taps, end caps, fill and decap are not logic and are left out of the count.
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
}
puts [format "STAGE cells %d flops %d cell_area_um2 %.1f slvt_pct %.1f" $cells $flops $area [expr {100.0 * $slvt / $cells}]]

# SLACK
# Setup at the slow corner, hold at both, with the derates and uncertainty of the functional SDC.
foreach {scene delay} {slow max slow min fast min fast max} {
  set worst [[lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] 0] slack]
  set tns 0.0
  set count 0
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [$end slack]}]
    incr count
  }
  puts [format "STAGE %s %s worst_slack_ps %.1f tns_ps %.1f failing_endpoints %d" $scene $delay \
          [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $count]
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout} -digits 1 \
  > $::env(REPORTS_DIR)/stage_paths_slow_max.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full -digits 1 \
  > $::env(REPORTS_DIR)/stage_paths_fast_min.txt
report_design_area
