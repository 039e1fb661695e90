# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M9 straps are the block's supply pins. The chip's bumps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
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

# BUMP MESH
# M8 and M9 carry no signals. The bump sites stand 25 um apart along a row, VDD first, centred on the die and
# at least 10 um inside it. The M9 pitch is the 50 um bump pitch over nine, and a VSS strap is centred on the
# first VDD site. Every bump site then lies midway between two straps of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set site_count [expr {int(floor(($die_width - 20.0) / 25.0)) + 1}]
set first_site [expr {($die_width - ($site_count - 1) * 25.0) / 2.0}]
set m9_pitch 5.556
set m9_offset [format %.3f [expr {fmod($first_site - $core_west, $m9_pitch)}]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.178 -pitch $m9_pitch -offset $m9_offset -starts_with GROUND

# V7 takes the 78 nm pitch of V6. At the default V8 pitch the streamed GDS loses vias of the database.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros bring VDD and VSS as M4 bars across their full width. M5 straps cross every macro and
# join the M6 straps of the core grid.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
