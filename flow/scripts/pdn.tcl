# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M7 straps are the block's supply pins. The chip grid above M7 feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 12.8 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the rules want 45, so the cuts are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# The macros bring VDD and VSS as M4 bars across their full width. M5 straps cross every macro and
# join the M6 straps of the core grid.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
