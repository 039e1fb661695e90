set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(TRIAL_PLACED_ODB)
read_sdc [file rootname $::env(TRIAL_PLACED_ODB)].sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Stock tree without the planned trunk, so its insertion and skew are far over the limits
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -sink_clustering_enable
detailed_placement

write_db $::env(TRIAL_CTS_ODB)
write_sdc [file rootname $::env(TRIAL_CTS_ODB)].sdc
