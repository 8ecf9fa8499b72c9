# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PATTERN
# The M8 straps alternate VDD and VSS over the partitions' M6 straps, which lie SUPPLY_STRAP_PITCH apart from
# SUPPLY_STRAP_START above each partition's south edge, so that they join them by stacked vias. The partition
# height plus the channel is a whole number of M8 pitches, so the one pattern meets both rows.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_ly [expr {[[$block getCoreArea] yMin] / $dbu}]
set partition [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "mf_partition" ? $inst : [continue]}}] 0]
set partition_y [expr {[lindex [$partition getLocation] 1] / $dbu}]
set pitch [expr {2 * $::env(SUPPLY_STRAP_PITCH)}]
set m8_width 1.6
set first_vdd [expr {$partition_y + $::env(SUPPLY_STRAP_START)}]
set first_vdd [expr {$first_vdd - $pitch * floor(($first_vdd - $core_ly - $m8_width / 2) / $pitch)}]

# STANDARD CELL GRID
# The band and the channels have rails on M1 and M2 and straps on M5, which reach M8 through stacked vias.
# Narrow M7 straps cross the partitions 21.6 um apart and join their M6 straps to M8 only where they cross, so
# that the rest of M7 stays free for the north pair's buses. M9 crosses everything in pairs 40 um apart, for
# the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$::env(SUPPLY_STRAP_PITCH) - $m8_width}] \
  -pitch $pitch -offset [expr {$first_vdd - $m8_width / 2 - $core_ly}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A full stack under a 1.6 um M8 strap leaves M6 pads taller than M6's 640 nm width limit, so each stack
# takes four rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 straps are its supply pins, which the M7 straps take where they cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mf_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# BUFFER MACROS
# M5 straps cross each register file of the candidate buffer and join its M4 rails to M8.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
