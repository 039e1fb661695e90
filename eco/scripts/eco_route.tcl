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

# The router stops after 20 iterations, where a round of release 1.0's size would go on to 64 on the few
# violations that it cannot mend around held wires.
lappend route_args -droute_end_iter [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 20}]

detailed_route {*}$route_args

# A violation that the router cannot mend around a held wire names the held nets beside it. They join the list
# of nets to route, and make runs the routing again from a new DEF (eco/eco.mk, up to three rounds).
set stream [open $drc_report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $text]
puts "Router violations on the ECO nets: $violations"
if {$violations > 0} {
  set block [ord::get_db_block]
  set freed {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne "SIGNAL" || $name in $freed} continue
      lappend freed $name
    }
  }
  set stream [open $::env(ECO_NETS) a]
  foreach name $freed {
    puts $stream $name
  }
  close $stream
  error "Detailed route of the ECO nets left $violations violations, beside [llength $freed] held nets that\
    join the list, see $drc_report"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_SCRATCH_ROUTED)
