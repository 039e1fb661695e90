# TYPICAL CORNER
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                  SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# DESIGN
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Those written beside the database, else extracted from its wires, else estimated from placement
proc has_routed_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS extracted $::env(POWER_SPEF)"
} elseif {[has_routed_wires]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(POWER_EXTRACTED)
  read_spef $::env(POWER_EXTRACTED)
  puts "PARASITICS extracted $::env(POWER_EXTRACTED)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

# ACTIVITY AND POWER
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
