source flow/common.tcl

set stage $::env(STAGE)
read_corner_views {ss ff}
read_db $stage_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
if {$stage in {route final}} {
  extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ARRIVALS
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

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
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

set out [open $stage_dir/$stage.clocks w]
puts $out [format "%-10s %-8s %-6s %7s %9s %9s %9s %7s" kind clock corner count min_ps mean_ps max_ps skew_ps]
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  foreach corner {ss ff} {
    set registers {}
    foreach pin $pins {
      set latency [pin_latency $pin $clock $corner]
      if {$latency ne ""} {
        lappend registers $latency
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    lassign [spread $registers] low mean high skew
    puts $out [format "%-10s %-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f" registers $clock $corner \
      [llength $registers] $low $mean $high $skew]

    set macros {}
    set flat $registers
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
    if {[llength $flat] > [llength $registers]} {
      lassign [spread $flat] low mean high skew
      puts $out [format "%-10s %-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f" with_blocks $clock $corner \
        [llength $flat] $low $mean $high $skew]
    }
  }
}
close $out
