source flow/common.tcl

read_corner_views {ss ff}
read_db $stage_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $::env(PLATFORM)/rcx_patterns.rules
extract_for_timing $rules
set block [ord::get_db_block]

# HOLD BUFFERS ON SETUP PATHS
# Placement and global route estimate the top's deep register tree later than it routes, so hold
# repair there pads paths that routing then leaves with ample hold slack. On each path within
# 15 ps of missing setup (sign-off has read the top's setup about 7 ps below the flow's), hold
# buffers are taken out while the path's hold slack at FF keeps the margin after each buffer's
# delay (taken as 15 ps).
set margin [expr {2.0 * $::env(HOLD_MARGIN)}]
set buffer_delay 15.0
set removed {}
foreach end [find_timing_paths -path_delay max -slack_max 15 -group_path_count 1000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set on_path {}
  set hold_slack ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match hold* $cell]} {
      continue
    }
    lappend on_path $cell
    set slack [get_property $pin slack_min]
    if {$hold_slack eq "" || $slack < $hold_slack} {
      set hold_slack $slack
    }
  }
  if {[llength $on_path] == 0} {
    continue
  }
  set room [expr {int(floor(($hold_slack - $margin) / $buffer_delay))}]
  foreach cell $on_path {
    if {$room <= 0} {
      break
    }
    if {![dict exists $removed $cell]} {
      dict set removed $cell 1
      incr room -1
    }
  }
}
puts "eco: [dict size $removed] hold buffers to take out"
if {[dict size $removed] == 0} {
  exit
}

# REROUTE
# The nets on either side of each buffer become one, and only those are routed again.
set nets {}
foreach cell [dict keys $removed] {
  set inst [$block findInst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}
global_route -start_incremental
remove_buffers [dict keys $removed]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
global_route -end_incremental
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $stage_dir/eco.drc -verbose 1 {*}[route_options $stage_dir/eco.stop]

# CHECKS
extract_for_timing $rules
if {[worst_slack -min] < 0} {
  repair_extracted_timing $rules [keep_vt_options] [expr {$::env(HOLD_MARGIN) / 2.0}] $stage_dir/eco.drc \
    $stage_dir/eco.stop
}
set violations [count_route_violations $stage_dir/eco.drc]
set faults [count_wiring_faults]
write_db $stage_dir/$::env(ECO_OUT).odb
write_def $stage_dir/$::env(ECO_OUT).def

extract_for_timing $rules
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/eco.timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $stage_dir/eco.timing
write_summary eco
set summary [open $stage_dir/eco.summary a]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "hold_buffers_removed [dict size $removed]"
close $summary
