# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 straps of the two rails alternate every 0.9 um, at the places that the partitions'
# abstracts expect (flow/bands.tcl). At M7's maximum width they cover 71% of the layer, and
# they carry the partitions' current towards the M8 straps and the bumps: with the partitions
# drawing their landings' currents, M7 of 0.544 um every 2.7 um a rail read 2.16% of drop at the
# top, 0.64 um 1.99% and 0.64 um every 1.8 um 1.79%. The partitions stand symmetrically about the die's vertical
# centre line, and each rail's set of straps must too, so that a mirrored copy sees the same
# landings as an upright one. That holds when the die's width less twice the partition's
# offset is twice a phase, modulo the pitch.
set m7_width 0.64
set part_box [[[ord::get_db_block] findInst [lindex $partitions 0]] getBBox]
set part_x [expr {double([$part_box xMin]) / $dbu}]
foreach net {VSS VDD} {
  set phase [dict get $landing_phase $net]
  set mirror_error [expr {fmod($die_width - 2 * $part_x - 2 * $phase + 1000 * $landing_pitch, $landing_pitch)}]
  if {min($mirror_error, $landing_pitch - $mirror_error) > 0.001} {
    error "power grid: $net M7 straps would land differently on mirrored partitions ($mirror_error um)"
  }
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_width -pitch $landing_pitch \
    -offset [expr {fmod($part_x + $phase, $landing_pitch)}]
}

# M8 and M9 carry power alone, as a mesh of 2 um straps with the two rails alternating at the
# wide-metal spacing of 1 um. The pattern is centred on the die, so that each rail's bumps,
# which stand on one 50 um grid centred on the die, find the same straps under their pads.
# The offsets place a strap's centre line, as they do for M7.
set mesh_width 2.0
set mesh_gap 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_gap)}]
foreach layer {M8 M9} centre [list [expr {$die_height / 2}] [expr {$die_width / 2}]] {
  set offset [expr {fmod($centre - ($mesh_width + $mesh_gap) / 2, $mesh_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' M6 straps are their supply pins, and the top's M7 straps land on them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# MEMORY GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
