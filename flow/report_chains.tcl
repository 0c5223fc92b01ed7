source flow/common.tcl
source flow/scan_chains.tcl

set stage $::env(STAGE)
read_views ss
read_db $stage_dir/$stage.odb
set block [ord::get_db_block]

# CHAIN WALK
# From a net, the walk passes buffers and inverters (hold buffers included) to the next element
# of the chain: a scan input, a scan multiplexer, a lockup latch or a scan output port.
proc single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}]
}

# The flop behind a scan multiplexer, past any buffers that repairs put between them.
proc multiplexed_flop {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[single_stage $inst]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
          }
        }
      }
    }
  }
  return ""
}

proc next_element {net} {
  set found {}
  set queue [list [list $net 0]]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend found [list block $inst $inverted]
      } elseif {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [string match *lockup* [$inst getName]]} {
        lappend found [list lockup $inst $inverted]
      } elseif {$pin eq "B1" && [string match scan_mux_* [$inst getName]]} {
        set flop [multiplexed_flop [[$inst findITerm Y] getNet]]
        if {$flop ne ""} {
          lappend found [list flop $flop $inverted]
        }
      } elseif {[single_stage $inst]} {
        set output [lindex [lmap term [$inst getITerms] {
          if {[$term isOutputSignal]} { set term } else { continue }
        }] 0]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# CHAINS
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getNet] ne "NULL"} {
    set first [next_element [$bterm getNet]]
    if {[llength $first] > 0 && [lindex [lindex $first 0] 0] ne "block"} {
      lappend chains $index
    }
  }
}
set chains [lsort -integer $chains]

set faults {}
set lengths {}
set listing [open $stage_dir/$stage.chains.list w]
set summary [open $stage_dir/$stage.chains w]
puts $summary [format "%-6s %6s %8s %8s %10s  %s" chain flops lockups domains inverted end]
foreach index $chains {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set parity 0
  set count 0
  set lockups 0
  set domains {}
  set domain ""
  set pending_lockup 0
  set last_fall 0
  set last ""
  set end ""
  while {1} {
    set next [lsearch -all -inline -not -index 0 [next_element $net] block]
    if {[llength $next] != 1} {
      lappend faults "chain $index: [llength $next] elements follow [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "lockup"} {
      incr lockups
      set pending_lockup 1
      set net [output_net $object]
      continue
    }
    lassign [clock_source $object] here fall
    if {$domain ne "" && $here ne $domain && !$pending_lockup} {
      lappend faults "chain $index: [$object getName] changes domain without a lockup latch"
    }
    if {$domain eq $here && $fall && !$last_fall} {
      lappend faults "chain $index: the falling-edge flop [$object getName] follows a rising-edge one"
    }
    set last_fall $fall
    if {$here ni $domains} {
      lappend domains $here
    }
    set domain $here
    set pending_lockup 0
    incr count
    puts $listing [format "%d %d %s %s %s %d" $index $count [$object getName] $here \
      [expr {$fall ? "fall" : "rise"}] $parity]
    # The cell stores what came in at its scan input and passes on its complement.
    set parity [expr {$parity ^ 1}]
    set last $object
    set net [output_net $object]
    if {$net eq "NULL"} {
      lappend faults "chain $index: [$object getName] has no output net"
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index: ends at [expr {$end eq {} ? {nothing} : $end}]"
  }
  if {$last ne "" && [regexp {\.meta(\\?\[|\$|$)} [$last getName]]} {
    lappend faults "chain $index: ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $count
  puts $summary [format "%-6d %6d %8d %8d %10s  %s" $index $count $lockups [llength $domains] \
    [expr {$parity ? "yes" : "no"}] [expr {$last eq "" ? "-" : [$last getName]}]]
  if {$parity} {
    lappend faults "chain $index: scan_out is the complement of scan_in"
  }
}
close $listing

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFFASR)} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}

set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min {*}[concat $lengths $longest]]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0.0}]
puts $summary ""
puts $summary "chains [llength $chains]"
puts $summary "flops $chained"
puts $summary "longest $longest"
puts $summary "shortest $shortest"
puts $summary [format "spread_pct %.2f" $spread]
puts $summary "faults [llength $faults]"
foreach fault $faults {
  puts $summary "    $fault"
}
close $summary
