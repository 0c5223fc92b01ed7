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

# OUTLINE
# The core holds the synthesized cells, grown by their scan twins and by a share for the clock
# tree and repair, and the macros, at the planned utilization. Width and height are rounded up to
# the grid of sites and M5 tracks (0.432 um) and of rows, M4 and M6 tracks (4.32 um). Macros
# stand on the grid of rows and M4 tracks (2.16 um), so that their pins are on track.
set utilization 0.62
set aspect 1.7
set tree_and_repair 0.15

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
set core_area [expr {(($cell_area + $scan_area) * (1 + $tree_and_repair) + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set core_height [expr {ceil($aspect * $core_width / 4.32) * 4.32}]
puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $::env(SITE)
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# HISTOGRAM MACROS
# One macro for each port, taken in the order of their names, which follows the port. Even ports
# stand in the outer column and odd ports in the inner one. Each channel west of a column is wide
# enough that its rows, less the halo, keep the 14 um that a tap needs.
#
# The outer column's pins face west to its histogram logic. The inner column is mirrored, so
# that its pins face east into the middle of the block. Facing west, its pins shared the
# channel's edge with every wire that climbs to M6 to cross the column, and the router left
# over a thousand violations along that edge.
#
# The memories draw most of the partition's current. Placed at the die's north or south edge,
# beyond the first or last bump row, a memory's current reached its bumps only sideways through
# the top's M8 and M9, and set the top's worst drop. The outer column, which stands in the die's
# corners, therefore starts on the first step of the macro grid above the first bump row
# (bump_window), with its macros 3 um apart, too little for a row, so that only wires pass
# between them. It ends a micron past the last bump row. The inner column keeps about 9.6 um
# between its macros, because the wires that cross the block pass between them: with 3 um or
# 7.4 um there, global routing detoured them around the column and missed setup by 140 ps and
# 37 ps. Its last macro stands one grid step below the outer column's, so that the columns
# alternate from south to north, and the inner column reaches into the south band instead.
set halo 2.0
set port_band [expr {$core_height / 8}]
set outer_channel 16.416
set column_gap 18.144
set outer_gap 3.0
set inner_gap 9.0

set histograms {}
set logs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend histograms [$inst getName] }
    fakeram_256x64 { lappend logs [$inst getName] }
  }
}
set histograms [lsort -dictionary $histograms]
set logs [lsort -dictionary $logs]
if {[llength $histograms] != 8 || [llength $logs] != 2} {
  error "floorplan: expected 8 histogram and 2 log macros, found [llength $histograms] and [llength $logs]"
}

set histogram_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {double([$histogram_master getWidth]) / $dbu}]
set macro_height [expr {double([$histogram_master getHeight]) / $dbu}]
set columns [list $outer_channel [expr {ceil(($outer_channel + $macro_width + $column_gap) / 0.432) * 0.432}]]
lassign [bump_window $core_height] window_low window_high
set column_pitch {}
foreach gap [list $outer_gap $inner_gap] {
  lappend column_pitch [expr {ceil(($macro_height + $gap) / 2.16) * 2.16}]
}
lassign $column_pitch outer_pitch inner_pitch
set outer_y [expr {ceil($window_low / 2.16 - 1e-6) * 2.16}]
set inner_y [expr {floor(($outer_y + 3 * $outer_pitch - 3 * $inner_pitch) / 2.16 - 1e-6) * 2.16}]
set column_y [list $outer_y $inner_y]
foreach column {0 1} {
  set low [lindex $column_y $column]
  set high [expr {$low + 3 * [lindex $column_pitch $column] + $macro_height}]
  if {$low < 0 || $high > $core_height} {
    error "floorplan: a histogram column from $low to $high um leaves the core"
  }
  puts [format "histogram column %d: %.2f to %.2f um, bump rows at %.2f and %.2f um" \
    $column $low $high $window_low $window_high]
}
set port 0
foreach name $histograms {
  set column [expr {$port % 2}]
  set y [expr {[lindex $column_y $column] + ($port / 2) * [lindex $column_pitch $column]}]
  place_macro -macro_name $name -location [list [lindex $columns $column] $y] \
    -orientation [expr {$column ? "MY" : "R0"}]
  incr port
}

# LOG MACROS
# Both log memories stand near the inner edge, one above and one below the clock pin, with a
# channel behind them wide enough for tapped rows and the register logic.
set log_master [$db findMaster fakeram_256x64]
set log_width [expr {double([$log_master getWidth]) / $dbu}]
set log_height [expr {double([$log_master getHeight]) / $dbu}]
set inner_channel 16.416
set x [expr {floor(($core_width - $inner_channel - $log_width) / 0.432) * 0.432}]
foreach name $logs share {0.3 0.7} {
  set y [expr {floor(($share * $core_height - $log_height / 2) / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
swap_scan_flops

# POWER GRID
source flow/pdn_partition.tcl

# RESERVED BANDS
block_bands 0 0 $core_width $core_height

# PINS
# Port buses on the west edge, port 0 at the south end, one band per port. The rest stands on the
# east edge, with the clock at its middle.
for {set port 0} {$port < 8} {incr port} {
  set pins [list port_evt_valid\[$port\]]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins port_evt_data\[[expr {64 * $port + $bit}]\]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins port_credit\[[expr {16 * $port + $bit}]\]
  }
  set low [expr {$port * $port_band + 0.5}]
  set high [expr {($port + 1) * $port_band - 0.5}]
  set_io_pin_constraint -pin_names $pins -region left:$low-$high
}

set inner {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![string match port_* $name] && $name ne "clk_core"} {
    lappend inner $name
  }
}
set_io_pin_constraint -pin_names $inner -region right:*
# The clock pin goes on the M4 track nearest the middle, so that the router can reach it.
set clock_y [expr {0.012 + round(($core_height / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_core -layer M4 -location [list $core_width $clock_y] \
  -pin_size {0.024 0.024}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

save_stage floorplan
