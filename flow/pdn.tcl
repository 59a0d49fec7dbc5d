set_thread_count $::env(NUM_CORES)
read_db $::env(BUILD_DIR)/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins for the top's M8. The M7 width table
# and the reserved tracks leave room only for single-track wires, so each
# VDD and VSS pair takes the two free tracks between two reserved ones.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pattern [[$block findTrackGrid $m7] getGridPatternX 0]
set m7_first [expr {double([lindex $m7_pattern 0]) / $dbu}]
set m7_pitch [expr {double([lindex $m7_pattern 2]) / $dbu}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_strap_pitch [expr {30 * 3 * $m7_pitch}]  ;# 5.76 um
set first_free [expr {$m7_first + $m7_pitch}]
set first_free [expr {$first_free + ceil(($core_left - $first_free) / (3 * $m7_pitch)) * 3 * $m7_pitch}]
set m7_offset [expr {$first_free - $core_left}]  ;# to the first VDD strap's centre

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# The macros bring their supplies on horizontal M4 stripes. Close M5 straps
# over each macro pick them up and join the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/3_pdn.odb
