# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PATTERN
# The M8 straps alternate VDD and VSS every half SUPPLY_STRAP_PITCH, in step with the partitions' M6 straps,
# which start SUPPLY_STRAP_START above each partition's south edge. They reach the M6 straps through the M7
# straps. The partition height plus the channel is a whole number of M8 pitches, so the one pattern meets
# both rows.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_ly [expr {[[$block getCoreArea] yMin] / $dbu}]
set partition [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "mf_partition" ? $inst : [continue]}}] 0]
set partition_y [expr {[lindex [$partition getLocation] 1] / $dbu}]
set pitch $::env(SUPPLY_STRAP_PITCH)
set m8_width 1.6
set first_vdd [expr {$partition_y + $::env(SUPPLY_STRAP_START)}]
set first_vdd [expr {$first_vdd - $pitch * floor(($first_vdd - $core_ly - $m8_width / 2) / $pitch)}]

# STANDARD CELL GRID
# The band and the channels have rails on M1 and M2 and straps on M5, which reach M8 through stacked vias.
# M9 crosses everything in bundles of five straps under each column of bumps, a rail every 40 um, since M9 is
# thin and no strap may be wider than 2 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$pitch / 2 - $m8_width}] \
  -pitch $pitch -offset [expr {$first_vdd - $m8_width / 2 - $core_ly}]
foreach offset {2.8 6.0 9.2 12.4 15.6} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A full stack under a 1.6 um M8 strap leaves M6 pads taller than M6's 640 nm width limit, so each stack
# takes four rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 straps are its supply pins. Narrow M7 straps cross them, each rail every 5.4 um, and
# join them to M8 where they cross, so that the rest of M7 stays free for the north pair's buses. In the band
# they would stand in the way of the M5 to M8 stacks, so they cover the partitions only. The IR run draws a
# partition's current at the middle of each M6 strap, so the straps of the two rails stand about 1.35 um
# either side of it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mf_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.25
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# BUFFER MACROS
# M5 straps cross each register file of the candidate buffer and join its M4 rails to M8.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
