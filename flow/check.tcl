source flow/common.tcl

set stage $::env(STAGE)
set failures 0
set report [open $stage_dir/$stage.checks w]

proc verdict {check passed text} {
  puts $::report [format "%-22s %s  %s" $check [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} {
    incr ::failures
  }
}

set routed [expr {$stage in {route final}}]
set built [expr {$stage in {cts grt route final}}]
if {$built} {
  read_corner_views {ss ff}
  set ::clock_tree_built 1
} else {
  read_views ss
}
read_db $stage_dir/$stage.odb
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the constraints is watched while they are read, and one that finds nothing fails.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_as_read
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_as_read {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_constraints
verdict constraints [expr {[llength $unmatched] == 0}] "[llength $unmatched] queries match nothing"
foreach query [lrange $unmatched 0 19] {
  puts $report "    $query"
}

# UNCONSTRAINED ENDPOINTS
# Until the chains are stitched, open scan inputs and the scan outputs are not judged.
set unstitched 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr unstitched
  }
}
sta::with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
set open {}
foreach line [split $setup_text \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {$unstitched > 0 && ([string match */SI $endpoint] || [string match scan_out* $endpoint])} {
    continue
  }
  lappend open $endpoint
}
verdict endpoints [expr {[llength $open] == 0}] \
  "[llength $open] unconstrained endpoints ($unstitched scan inputs not yet stitched)"
foreach endpoint [lrange $open 0 19] {
  puts $report "    $endpoint"
}

# MACROS
# Every macro is fixed inside the die, in an allowed orientation, and overlaps no other macro.
set die [$block getDieArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name stands [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name leaves the die"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "$name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults"
foreach fault [lrange $illegal 0 19] {
  puts $report "    $fault"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is joined.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage_dir/$stage.$net.grid} message]} {
    lappend open_supplies "$net grid: $message"
  }
}
verdict supplies [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] open supply pins or grids"
foreach fault [lrange $open_supplies 0 19] {
  puts $report "    $fault"
}

# ROUTES
# Every net with a driver and a load has wires, and the router's own check finds nothing.
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict routed [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires"
  foreach name [lrange $unrouted 0 19] {
    puts $report "    $name"
  }
  set faults [count_wiring_faults]
  verdict wiring [expr {$faults == 0}] "$faults opens, dead ends or rings"
  set violations [count_route_violations $stage_dir/$stage.check.drc]
  verdict drc [expr {$violations == 0}] "$violations router violations"
}

# SLACK
# A miss passes only while signoff/pending lists it under the flow's own key.
proc listed {key} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set found 0
  set pending [open signoff/pending]
  while {[gets $pending line] >= 0} {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      set found 1
    }
  }
  close $pending
  return $found
}

if {$routed} {
  extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$built} {
  set checks {setup max ss SS hold min ff FF}
} else {
  set checks {setup max "" SS}
}
foreach {kind side corner label} $checks {
  set slack [expr {$corner eq "" ? [worst_slack -$side] : [worst_slack -corner $corner -$side]}]
  set key "flow-$design-$stage-$kind"
  set excused [expr {$slack < 0 && [listed $key]}]
  verdict $kind [expr {$slack >= 0 || $excused}] [format "worst %s slack %.1f ps at %s%s" $kind $slack \
    $label [expr {$excused ? ", listed as $key" : ""}]]
}

# The last line says that the session ran through every verdict above.
puts $report end
close $report
if {$failures > 0} {
  exit 1
}
