source flow/report_chains.tcl

set trace [open $stage_dir/$stage.trace w]
puts $trace "design $design"

# CHAINS OF THIS LEVEL
# The walk of report_chains.tcl again, noting each flop's clock and edge and the count of flops
# ahead of each lockup latch.
foreach index $chains {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set count 0
  while {1} {
    set next [lsearch -all -inline -not -index 0 [next_element $net] block]
    if {[llength $next] != 1} {
      puts $trace "fault $index [llength $next] elements after $count flops"
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "port"} {
      puts $trace "chain $index scan_in\[$index\] $object"
      break
    }
    if {$kind eq "lockup"} {
      puts $trace "lockup $index $count [$object getName]"
      set net [output_net $object]
      continue
    }
    lassign [clock_source $object] domain fall
    incr count
    puts $trace "flop $index $count $domain [expr {$fall ? "fall" : "rise"}]"
    set net [output_net $object]
    if {$net eq "NULL"} {
      puts $trace "fault $index no output net after $count flops"
      break
    }
  }
}

# PARTITION SCAN PINS
# Each scan input port is followed through buffers and inverters to the partition pins that it
# feeds, and each partition scan output to the port that it reaches.
proc block_pins {net} {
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
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName] $inverted]
      } elseif {[single_stage $inst]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [list [$term getNet] [expr {$inverted ^ [string match *INV* [$master getName]]}]]
          }
        }
      }
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach pin [block_pins [$bterm getNet]] {
    lassign $pin inst name inverted
    puts $trace "block_in [$bterm getName] $inst $name $inverted"
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match scan_out* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set ends [next_element [$iterm getNet]]
    if {[llength $ends] != 1 || [lindex $ends 0 0] ne "port"} {
      puts $trace "fault [$inst getName]/$name reaches [llength $ends] elements, not one port"
      continue
    }
    puts $trace "block_out [$inst getName] $name [lindex $ends 0 1] [lindex $ends 0 2]"
  }
}
puts $trace "end"
close $trace
