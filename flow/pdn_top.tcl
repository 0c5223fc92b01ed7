# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry power alone. Each rail's M9 straps stand 50 um apart, under the bumps, and the
# two rails alternate every 25 um. The M9 straps are the supply pins, where the bumps land. The
# cut pitches keep the vias between the upper straps at the spacing that the rule deck asks for.
set bump_pitch 50.0
set rail_gap [expr {$bump_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$rail_gap - 1.6}] -pitch $bump_pitch \
  -offset [expr {$rail_gap / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$rail_gap - 1.6}] -pitch $bump_pitch \
  -offset [expr {$rail_gap / 2}]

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
