# RESERVED M6 BANDS
# A third of the partition's M6 tracks are kept for the switch crossbar, which crosses the block
# from east to west. The height is cut into periods of about 19 um, each a whole multiple of three
# tracks, and the middle third of each period is the band.
set band_track 0.064
set band_track_offset 0.016
set band_period_goal 19.2

proc band_periods {height} {
  set count [expr {max(1, round($height / $::band_period_goal))}]
  set step [expr {3 * $::band_track}]
  set period [expr {floor($height / $count / $step) * $step}]
  set start [expr {floor(($height - $count * $period) / 2 / $::band_track) * $::band_track}]
  return [list $count $period $start]
}

# Bands as {y_low y_high} from the bottom edge, with edges between tracks.
proc reserved_bands {height} {
  lassign [band_periods $height] count period start
  set bands {}
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$start + $index * $period + $period / 3.0}]
    set high [expr {$low + $period / 3.0}]
    lappend bands [list [expr {$low + $::band_track_offset - $::band_track / 2}] \
                        [expr {$high + $::band_track_offset - $::band_track / 2}]]
  }
  return $bands
}

proc block_bands {x_low y_low x_high height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M6]
  foreach band [reserved_bands $height] {
    lassign $band low high
    odb::dbObstruction_create $block $layer \
      [expr {round($x_low * $dbu)}] [expr {round(($y_low + $low) * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round(($y_low + $high) * $dbu)}]
  }
}

# SUPPLY LANDINGS
# The top's M7 straps land on the partition's M6 supply pins every 1.8 um a rail, the two rails
# 0.9 um apart. In the partition's own coordinates VSS lands at 0.216 um plus multiples of 1.8 um
# and VDD 0.9 um further on, on the upright and on the mirrored copies alike. At 5.4 um a rail
# the three landings nearest a histogram memory carried about half of its current.
set landing_pitch 1.8
set landing_phase [dict create VSS 0.216 VDD 1.116]

# BUMP ROWS
# The die is two partitions high with the middle channel between them, and one grid of bumps
# is centred on it (flow/bumps.py). In the partition's own coordinates the first bump row lies
# above its south edge on the south copies, and the last one below its north edge on the north
# copies. Outside that window a partition's current reaches its bumps only sideways, across the
# band along the die's edge.
proc bump_window {part_height} {
  set pitch $::env(BUMP_PITCH)
  set die_height [expr {2 * $part_height + $::env(MIDDLE_CHANNEL)}]
  set rows [expr {int(floor(($die_height - $::env(BUMP_PAD)) / $pitch)) + 1}]
  set first [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set last [expr {$first + ($rows - 1) * $pitch - $part_height - $::env(MIDDLE_CHANNEL)}]
  return [list $first $last]
}
