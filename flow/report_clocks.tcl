source flow/common.tcl

set stage $::env(STAGE)
set corners {ss tt ff}
read_corner_views $corners
read_db $stage_dir/$stage.odb
set ::clock_tree_built 1
# The functional mode holds the test inputs, so that only real port paths pick port registers.
if {[info exists ::env(MODE_SDC)]} {
  read_constraints $::env(MODE_SDC)
} else {
  read_constraints
}
if {$stage in {route final}} {
  extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# LIMITS
# Sign-off judges clock-pin slew at TT alone, and port registers at every corner against a
# window of 5 % of the period around the mean register arrival.
set slew_limit 60.0
set slew_corner tt
set window_share 0.05

# ARRIVALS AND SLEWS
# Each latency is read from the timer's arrival report at the pin, midway between early and late.
proc pin_latency {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# The latest of the rising and falling slews.
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
  if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port, by the timed paths.
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  if {[$end is_output_delay]} {
    lappend outputs [$end pin]
  }
}
if {[llength $outputs] > 0} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_registers [get_full_name $pin] 1
  }
}

# GATED BRANCHES
# Clock gates whose output reaches a register with no buffer between.
set gates 0
set bare_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr bare_gates
      break
    }
  }
}

# The partition's own latencies, from its report, when the top is read.
set inside {}
if {[info exists ::env(BLOCK_CLOCKS)] && [file exists $::env(BLOCK_CLOCKS)]} {
  set file [open $::env(BLOCK_CLOCKS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^registers\s+(\S+)\s+(\S+)\s+\d+\s+(\S+)\s+\S+\s+(\S+)} $line -> clock corner low high]} {
      dict set inside $clock $corner [list $low $high]
    }
  }
  close $file
}

# LATENCY
set out [open $stage_dir/$stage.clocks w]
set checks {}
puts $out [format "%-10s %-8s %-6s %7s %9s %9s %9s %7s" kind clock corner count min_ps mean_ps max_ps skew_ps]
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set period [get_property [get_clocks $clock] period]
  set window [expr {$window_share * $period}]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  foreach corner $corners {
    set registers {}
    set slews {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set latency [pin_latency $pin $clock $corner]
      if {$latency ne ""} {
        dict set registers $name $latency
      }
      set slew [pin_slew $pin $corner]
      if {$slew ne ""} {
        lappend slews [list $slew $name]
      }
    }
    if {[dict size $registers] == 0} {
      continue
    }
    lassign [spread [dict values $registers]] low register_mean high skew
    puts $out [format "%-10s %-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f" registers $clock $corner \
      [dict size $registers] $low $register_mean $high $skew]

    set macros {}
    set flat [dict values $registers]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^([rw]?clk|clk_core)$} $name]} {
          continue
        }
        set latency [pin_latency [get_pins [$inst getName]/$name] $clock $corner]
        if {$latency eq ""} {
          continue
        }
        lappend macros $latency
        if {[dict exists $inside $clock $corner] && [$master getName] eq "cmu_partition"} {
          lassign [dict get $inside $clock $corner] inner_low inner_high
          lappend flat [expr {$latency + $inner_low}] [expr {$latency + $inner_high}]
        }
      }
    }
    if {[llength $macros] > 0} {
      lassign [spread $macros] low mean high skew
      puts $out [format "%-10s %-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f" macro_pins $clock $corner \
        [llength $macros] $low $mean $high $skew]
    }
    if {[llength $flat] > [dict size $registers]} {
      lassign [spread $flat] low mean high skew
      puts $out [format "%-10s %-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f" with_blocks $clock $corner \
        [llength $flat] $low $mean $high $skew]
    }

    # Clock-pin slew at the registers.
    set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
    if {$corner eq $slew_corner} {
      set over 0
      foreach item $slews {
        if {[lindex $item 0] > $slew_limit} {
          incr over
        }
      }
      lappend checks [list slew $clock $corner [llength $slews] [lindex $worst 0] $slew_limit $over \
        [lindex $worst 1]]
    } else {
      lappend checks [list slew $clock $corner [llength $slews] [lindex $worst 0] - - [lindex $worst 1]]
    }

    # Port registers against the mean arrival of all registers.
    set apart {}
    dict for {name latency} $registers {
      if {[dict exists $port_registers $name]} {
        lappend apart [list [expr {abs($latency - $register_mean)}] $name]
      }
    }
    if {[llength $apart] > 0} {
      set over 0
      foreach item $apart {
        if {[lindex $item 0] > $window} {
          incr over
        }
      }
      set worst [lindex [lsort -real -decreasing -index 0 $apart] 0]
      lappend checks [list port_skew $clock $corner [llength $apart] [lindex $worst 0] $window $over \
        [lindex $worst 1]]
    }
  }
}

# SLEW AND PORT SKEW
puts $out ""
puts $out [format "%-10s %-8s %-6s %7s %9s %9s %7s  %s" kind clock corner count worst_ps limit_ps over pin]
foreach item $checks {
  lassign $item kind clock corner count worst limit over pin
  if {$limit ne "-"} {
    set limit [format %.1f $limit]
  }
  puts $out [format "%-10s %-8s %-6s %7d %9.1f %9s %7s  %s" $kind $clock $corner $count $worst $limit $over $pin]
}
puts $out ""
puts $out "clock gates: $gates, $bare_gates of them drive registers with no buffer between"
close $out
