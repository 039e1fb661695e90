# PARASITICS FOR THE REPAIR
# Extraction orders every wire of the database again, which splits segments at junctions, and some of the ends
# so written lose their extension on the way to GDS. The repair therefore reads the parasitics of this session,
# which writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTED) $::env(ECO_START_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
