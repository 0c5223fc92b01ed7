source flow/common.tcl

read_corner_views {ss ff}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM)/rcx_patterns.rules

# NET PINS BEFORE THE CHANGE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc find_or_create_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The wires of every net that gains or loses a pin are rebuilt, and only those.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [net_pins $net]
  }
}

proc connect_pin {inst pin net_name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }
  touch $old
  set net [find_or_create_net $block $net_name]
  touch $net
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# CHANGE LIST
# Each line of the list is one step: add a cell, reuse a cell in place with new inputs, remove a
# cell, or move a register pin to another net.
global_route -start_incremental
set added {}
set reused {}
set removed {}
set change_file [open $::env(ECO_CHANGES)]
while {[gets $change_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [split [string trim $line]]
  lassign $words action name cell
  switch $action {
    add {
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "eco: no cell $cell"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net
        connect_pin $inst $pin $net
      }
      lappend added $name
    }
    reuse {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
        error "eco: no cell $name of kind $cell to reuse"
      }
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net
        connect_pin $inst $pin $net
      }
      lappend reused $name
    }
    remove {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          touch [$iterm getNet]
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $name
    }
    connect {
      set inst [$block findInst $name]
      lassign [split $cell =] pin net
      connect_pin $inst $pin $net
    }
    default {
      error "eco: unknown step '$line'"
    }
  }
}
close $change_file

# PLACEMENT
# An added cell takes the nearest run of filler sites beside the cells that its output drives,
# in a row of the same orientation. Only the fillers under it are removed, and no other cell moves.
proc filler_runs {block box} {
  set runs {}
  set fillers {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3]} {
      continue
    }
    lappend fillers [list $y $x [[$inst getMaster] getWidth] $inst]
  }
  set run {}
  foreach filler [lsort -index 0 -integer [lsort -index 1 -integer $fillers]] {
    lassign $filler y x width inst
    if {[llength $run] > 0 && [lindex $run 0] == $y && [lindex $run 2] == $x} {
      lset run 2 [expr {$x + $width}]
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run [list $y $x [expr {$x + $width}] [list $inst]]
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_removed {}
foreach name $added {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set target_x 0
  set target_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [$other isPlaced]} {
        lassign [$other getLocation] x y
        incr target_x $x
        incr target_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: $name drives no placed cell"
  }
  set target_x [expr {$target_x / $count}]
  set target_y [expr {$target_y / $count}]
  set reach [expr {10 * $dbu}]
  set best ""
  set best_distance ""
  foreach run [filler_runs $block [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
                                     [expr {$target_x + $reach}] [expr {$target_y + $reach}]]] {
    lassign $run y start end fillers
    if {$end - $start < $width} {
      continue
    }
    set x [expr {max($start, min($end - $width, $target_x))}]
    set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y $fillers [[lindex $fillers 0] getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free sites within 10 um of $name's loads"
  }
  lassign $best x y fillers orient
  foreach filler $fillers {
    lassign [$filler getLocation] filler_x
    set filler_end [expr {$filler_x + [[$filler getMaster] getWidth]}]
    if {$filler_end > $x && $filler_x < $x + $width} {
      lappend fillers_removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s placed at (%.3f, %.3f) %s, %.2f um from its loads" $name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {double($best_distance) / $dbu}]]
}
global_connect

# ROUTE
# Only the touched nets lose their wires, and the router connects them again.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[net_pins $net] eq [dict get $touched $name] && [$net getWire] ne "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}

# CLOCK NETS ON UPPER LAYERS
# Each net of ECO_CLOCK_NETS loses its wires and is routed again within the layers of
# ECO_CLOCK_NET_LAYERS, apart from the ways into its pins. Its cells, their places and its pins
# stay as they are.
foreach name $::env(ECO_CLOCK_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "eco: $name is no clock net of the start"
  }
  keep_net_layers $name $::env(ECO_CLOCK_NET_LAYERS)
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $stage_dir/route.drc -verbose 1 {*}[route_options $stage_dir/route.stop]
set violations [count_route_violations $stage_dir/route.drc]
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
set antennas [check_antennas -report_file $stage_dir/final.antenna]
set faults [count_wiring_faults]

# DATABASE AND NETLIST
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final.pg.v
write_sdc $stage_dir/final.sdc

# TIMING AT EACH CORNER
extract_for_timing $rules
write_spef $stage_dir/final.spef
set report $stage_dir/final.timing
report_checks -corner ss -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -corner ff -path_delay min -format full_clock_expanded -digits 1 >> $report
foreach name [concat $added $reused] {
  report_checks -corner ss -path_delay max -through [get_pins $name/*] -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $report
  report_checks -corner ff -path_delay min -through [get_pins $name/*] -format full_clock_expanded \
    -digits 1 >> $report
}
report_tns >> $report
report_wns >> $report

write_summary final
set summary [open $stage_dir/final.summary a]
puts $summary [format "setup_worst_slack_ss_ps %.1f" [worst_slack -corner ss -max]]
puts $summary [format "hold_worst_slack_ff_ps %.1f" [worst_slack -corner ff -min]]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $faults"
puts $summary "eco_cells_added [llength $added] [join $added ,]"
puts $summary "eco_cells_reused [llength $reused] [join $reused ,]"
puts $summary "eco_cells_removed [llength $removed] [join $removed ,]"
puts $summary "eco_fillers_removed [llength $fillers_removed] [join $fillers_removed ,]"
puts $summary "eco_nets_rerouted [llength $rerouted] [join $rerouted ,]"
close $summary
