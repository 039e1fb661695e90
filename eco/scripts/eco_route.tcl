# ROUTING OF THE ECO NETS
# The design is read from the DEF that eco_route.py wrote, in which every held net is a special net. Only the
# ECO's nets are routed.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "Router violations on the ECO nets: $violations"
if {$violations > 0} {
  error "Detailed route of the ECO nets left $violations violations, see $drc_report"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_SCRATCH_ROUTED)
