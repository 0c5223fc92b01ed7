# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins. A pair stands beside each side of every reserved
# band, so that no M5 strap runs more than about 10 um from a feed. With one pair midway between
# bands, the first whole sign-off run read 3.8% of drop against the partition's 0.4%, most of it
# along M5. A third pair midway cost 34 ps of setup at global route through horizontal congestion.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs keep their first width and place, and a second set stands half a pitch over.
# Widened to 0.216 um, a pair stood over the pin edges of four macros at an offset of 0.3 um and
# left the router 1,179 violations there; moved to 1.2 um, it left 719 on M4 at the same pins.
# With one set, the worst drop (0.77%) stood in the strip west of the west memory column, whose
# rails reached a strap on one side only.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

set strap_width 0.288
set strap_gap 1.0
set band_clearance 0.4
lassign [band_periods $core_height] band_count band_period band_start
set band_low [expr {$band_start + $band_period / 3.0}]
set band_high [expr {$band_start + 2 * $band_period / 3.0}]
foreach offset [list [expr {$band_high + $band_clearance}] \
                     [expr {$band_low - $band_clearance - $strap_gap - $strap_width}]] {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $band_period \
    -spacing [expr {$strap_gap - $strap_width}] -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros carry their supply on M4 rails. A macro draws 2 to 2.5 mW through them, so wide M5
# straps of its own cross each one and join the M6 straps above. They start 3.3 um inside the
# macro, clear of its signal pins. A macro grid takes the core's M5 straps off the macro, and
# the pins of the west column then need the narrow pair that the core grid had put over their
# edge: without it the router left about 730 violations there, on M4 and M5. Above and below a
# macro the core's straps stop half a micron from it. With the 2 um of the placement halo there,
# they stopped above the first row of cells, whose rails then reached a strap only beyond the
# macro's sides, and a clock buffer in that row over a log memory read 8.3 mV of drop.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 0.5 2.0 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.288 -pitch 1.8 -offset 3.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name west_column -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient R0 \
  -halo {2.0 0.5 2.0 0.5}
add_pdn_stripe -grid west_column -layer M5 -width 0.12 -spacing 0.072 -pitch 10.0 -offset 0.084
add_pdn_stripe -grid west_column -layer M5 -width 0.312 -spacing 0.288 -pitch 1.8 -offset 3.5
add_pdn_connect -grid west_column -layers {M4 M5}
add_pdn_connect -grid west_column -layers {M5 M6}

pdngen
