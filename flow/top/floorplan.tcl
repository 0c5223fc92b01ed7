source flow/common.tcl
source flow/scan_swap.tcl
source flow/bands.tcl

read_views ss
read_verilog $stage_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS AND MEMORIES
# Found by their masters and taken in the order of their names, which follows their index.
set block_master cmu_partition
set partitions {}
set tables {}
set queues {}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    cmu_partition { lappend partitions [$inst getName]; continue }
    fakeram7_2048x39 { lappend tables [$inst getName] }
    fakeram_256x128 { lappend queues [$inst getName] }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}
set partitions [lsort -dictionary $partitions]
set tables [lsort -dictionary $tables]
if {[llength $partitions] != 4 || [llength $tables] != 2 || [llength $queues] != 1} {
  error "floorplan: expected 4 partitions, 2 table and 1 queue macros"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $block_master] part_width part_height
lassign [master_size fakeram7_2048x39] table_width table_height
lassign [master_size fakeram_256x128] queue_width queue_height

# OUTLINE
# The partitions take the corners. A strip for the port buffers runs between each partition and
# the die edge, and plain channels part the partitions from each other and from the spine. The
# spine takes the top's cells, grown as in the partition, with the three memories, and is never
# narrower than the two table memories with a tapped channel on each side.
set utilization 0.62
set tree_and_repair 0.15
set strip 6.048
set channel 10.368
set middle_channel $::env(MIDDLE_CHANNEL)
set logic_channel 16.416
set halo 2.0

set die_height [expr {2 * $part_height + $middle_channel}]
set logic_area [expr {(($cell_area + $scan_area) * (1 + $tree_and_repair) + $macro_area) / $utilization}]
set outer_area [expr {2 * ($strip + $channel) * $die_height + 2 * $part_width * $middle_channel}]
set spine_width [expr {max(($logic_area - $outer_area) / $die_height, 2 * ($table_width + $logic_channel))}]
set spine_width [expr {ceil($spine_width / 0.432) * 0.432}]
set die_width [expr {2 * ($strip + $part_width + $channel) + $spine_width}]
set spine_low [expr {$strip + $part_width + $channel}]
set spine_high [expr {$spine_low + $spine_width}]
puts [format "outline: cells %.0f um2, scan %.0f um2, memories %.0f um2, spine %.3f um, die %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $spine_width $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(SITE)
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# PARTITION PLACEMENT
# West copies stand as drawn, east copies mirrored about the vertical axis, so that each has its
# port edge on the die edge.
set east_x [expr {$die_width - $strip - $part_width}]
set north_y [expr {$part_height + $middle_channel}]
foreach name $partitions x [list $strip $strip $east_x $east_x] y [list 0 $north_y 0 $north_y] \
        orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  block_bands $x $y [expr {$x + $part_width}] $part_height
}

# EDGE KEEP-OUTS
# Inside its east and west edges the partition has M4 wires on tracks that carry no pin. A top
# wire that ended on such a track just outside the edge stood 27 nm from one, against the deck's
# 40 nm (M4.S.2, first whole sign-off run). So every M4 track without a pin is blocked for 60 nm
# outside those edges, one track at a time: merged into wide blocks, the keep-outs drew wide-metal
# spacing from the pins' own wires and left the router 3,443 violations.
set m4 [[ord::get_db_tech] findLayer M4]
set edge_strip [expr {round(0.06 * $dbu)}]
set track_width [expr {round(0.024 * $dbu)}]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] first_track track_count step
foreach name $partitions {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  foreach edge [list [$outline xMin] [$outline xMax]] \
          outside [list [expr {[$outline xMin] - $edge_strip}] [expr {[$outline xMax] + $edge_strip}]] {
    set pin_tracks {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {abs([$box xMin] - $edge) <= $edge_strip || abs([$box xMax] - $edge) <= $edge_strip} {
        dict set pin_tracks [expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    }
    set x_low [expr {min($edge, $outside)}]
    set x_high [expr {max($edge, $outside)}]
    set first [expr {$first_track + (([$outline yMin] - $first_track + $step - 1) / $step) * $step}]
    for {set y $first} {$y < [$outline yMax]} {incr y $step} {
      if {![dict exists $pin_tracks $y]} {
        odb::dbObstruction_create $block $m4 $x_low [expr {$y - $track_width / 2}] $x_high \
          [expr {$y + $track_width / 2}]
      }
    }
  }
}

# SPINE MEMORIES
# The two source table banks stand back to back at the centre of the spine with their pins
# facing the logic on either side. The throttle queue is at the north end, clear of the pins.
set centre [expr {round(($spine_low + $spine_high) / 2 / 0.432) * 0.432}]
set north_gap 16.2
set queue_y [expr {floor(($die_height - $queue_height - $north_gap) / 2.16) * 2.16}]
set table_y [expr {min(($die_height - $table_height) / 2, $queue_y - 2 * $halo - $table_height)}]
set table_y [expr {floor($table_y / 2.16) * 2.16}]
# Half a micron parts the banks, since their M4 obstructions, 167 um long, may not stand closer.
set bank_gap 0.432
place_macro -macro_name [lindex $tables 0] -orientation R0 \
  -location [list [expr {floor(($centre - $bank_gap - $table_width) / 0.054) * 0.054}] $table_y]
place_macro -macro_name [lindex $tables 1] -orientation MY -location [list $centre $table_y]
place_macro -macro_name [lindex $queues 0] -orientation R0 \
  -location [list [expr {floor(($centre - $queue_width / 2) / 0.054) * 0.054}] $queue_y]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
swap_scan_flops

# POWER GRID
source flow/pdn_top.tcl

# PINS
# Ports 0 to 15 enter on the west edge and 16 to 31 on the east, south to north, each port in
# line with its band on the partition that serves it.
for {set port 0} {$port < 32} {incr port} {
  set pins [list port_evt_valid\[$port\]]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins port_evt_data\[[expr {64 * $port + $bit}]\]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins port_credit\[[expr {16 * $port + $bit}]\]
  }
  set edge [expr {$port < 16 ? "left" : "right"}]
  set band [expr {$part_height / 8}]
  set base [expr {($port % 16) < 8 ? 0.0 : $north_y}]
  set low [expr {$base + ($port % 8) * $band + 0.5}]
  set high [expr {$base + ($port % 8 + 1) * $band - 0.5}]
  set_io_pin_constraint -pin_names $pins -region $edge:$low-$high
}

set north {}
set south {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(thr_|ring_|clk_|rst_)} $name]} {
    lappend north $name
  } elseif {[regexp {^(tck|trst_n|tap_|scan_|test_mode)} $name]} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $north -region top:$spine_low-$spine_high
set_io_pin_constraint -pin_names $south -region bottom:$spine_low-$spine_high
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

save_stage floorplan
