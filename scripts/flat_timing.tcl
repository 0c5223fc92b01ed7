set mode $::env(MODE)
set corner $::env(CORNER)
set inputs $::env(FLAT_INPUTS)
set out_dir $::env(FLAT_DIR)
set top $::env(TOP)
set partition $::env(PARTITION)
set copies $::env(PARTITION_COPIES)
set pending_file $::env(PENDING)
set run $mode-$corner
set started [clock seconds]

# The sides that this corner is judged on; the others are reported only.
set judged [dict create ss {setup} tt {setup hold} ff {hold}]

# VIEWS AND NETLISTS
# Liberty alone: no LEF is read, so the design is linked for timing only.
set upper [string toupper $corner]
foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $inputs/$partition.v
read_verilog $inputs/$top.v
link_design -hier $top

# PARASITICS
# The flow writes one SPEF a level, extracted with the kit's single rule set, so every corner
# reads the same file.
read_spef $inputs/$top.spef
foreach copy $copies {
  read_spef -path $copy $inputs/$partition.spef
}
set annotation_file $out_dir/$run.annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $annotation_file w]
puts $file $annotation
close $file
# Outputs that drive nothing have no wire, so only drivers with loads count as missing.
set unannotated_loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # A name that can't be found again is counted as loaded.
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend unannotated_loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated_loaded $name
  }
}

# CONSTRAINTS
# The tree is built, so the port budgets in the SDC follow the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# FIGURES
proc slack_figure {value} {
  if {$value > 1e29 || $value < -1e29} {
    return none
  }
  return [format %.1f $value]
}

# Paths through any pin of a partition copy: into it, out of it, or across it.
set boundary {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    lappend boundary $pin
  }
}
if {[llength $boundary] == 0} {
  puts stderr "flat timing: no pins found on $copies"
  exit 1
}

set figures [open $out_dir/$run.figures w]
puts $figures "run $run"

# The port budgets count from the register nearest the mean arrival. Flat, the partitions'
# registers join that mean, which they don't when the top is timed alone.
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    puts $figures "reference_$clock none"
    continue
  }
  set reference [lindex $words [expr {$at + 1}]]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  set latency none
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    set latency [format %.1f [expr {($early + $late) / 2}]]
  }
  puts $figures "reference_$clock [get_full_name $reference] $latency"
}
puts $figures "boundary_pins [llength $boundary]"
puts $figures "unannotated_loaded_drivers [llength $unannotated_loaded] [lrange $unannotated_loaded 0 4]"
set report $out_dir/$run.paths
file delete -force $report
foreach side {setup hold} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set crossing_ends [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack \
    -group_path_count 1]
  set crossing 1e30
  if {[llength $crossing_ends] > 0} {
    set crossing [sta::time_sta_ui [[lindex $crossing_ends 0] slack]]
  }
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000]]
  set failing_crossing [llength [find_timing_paths -path_delay $delay -through $boundary -slack_max 0 \
    -group_path_count 1000000]]
  puts $figures "${side}_worst_slack_ps [slack_figure $worst]"
  puts $figures "${side}_tns_ps [format %.1f $total]"
  puts $figures "${side}_failing_endpoints $failing"
  puts $figures "${side}_crossing_worst_slack_ps [slack_figure $crossing]"
  puts $figures "${side}_crossing_failing_endpoints $failing_crossing"
  puts $figures "${side}_judged [expr {$side in [dict get $judged $corner]}]"

  # Worst crossing paths, one an endpoint, and the worst path of all for comparison.
  with_output_to_variable text {
    report_checks -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  set file [open $report a]
  puts $file "==== $side, crossing the partition boundary, worst five endpoints"
  puts $file $text
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -digits 1
  }
  puts $file "==== $side, worst three endpoints of all"
  puts $file $text
  close $file
}

# CLOCK LATENCY AT THE PARTITION
# The latency at each copy's registers in flat timing, against the insertion delay that the
# partition's Liberty view gives the top at the slew seen on the copy's clock pin.
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc pin_slew {pin} {
  with_output_to_variable text [list report_slews -digits 3 $pin]
  if {[regexp {\^ [-\d.]+:([-\d.]+)} $text -> rise]} {
    return $rise
  }
  return ""
}

# {index values} of the view's rising clock-tree table of the given type.
proc view_table {lib_file type} {
  if {![file exists $lib_file]} {
    return {}
  }
  set file [open $lib_file]
  set text [read $file]
  close $file
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} {
    return {}
  }
  if {![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
    return {}
  }
  if {![dict exists $templates $template]} {
    return {}
  }
  return [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set count [llength $index]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $count - 2 && $x > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set lib_file $inputs/${partition}_$corner.lib
set view_min [view_table $lib_file min_clock_tree_path]
set view_max [view_table $lib_file max_clock_tree_path]
set latency [open $out_dir/$run.latency w]
puts $latency [format "%-8s %8s %8s %9s %9s %9s %9s %9s %9s %9s" copy entry_ps slew_ps flat_min \
  flat_mean flat_max view_min view_max mean_gap absolute]
set clock clk_core
if {[llength [get_clocks -quiet $clock]] == 0} {
  puts $latency "no clock $clock in this mode"
} elseif {[llength $view_max] == 0} {
  puts $latency "no clock-tree table in $lib_file"
} else {
  foreach copy $copies {
    # The timer keeps no arrival at a hierarchical pin, so the copy's clock is read at the first
    # cells inside it, ahead of the copy's own tree.
    set at_pin ""
    set slew ""
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk_core] -filter "direction == input"] {
      if {[get_full_name $pin] eq "$copy/clk_core"} {
        continue
      }
      set arrival [pin_arrival $pin $clock]
      if {$arrival ne "" && ($at_pin eq "" || $arrival < $at_pin)} {
        set at_pin $arrival
        set slew [pin_slew $pin]
      }
    }
    set arrivals {}
    foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $register]
      if {![string match $copy/* $name]} {
        continue
      }
      set cell [$register instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      set arrival [pin_arrival $register $clock]
      if {$arrival ne ""} {
        lappend arrivals [expr {$arrival - $at_pin}]
      }
    }
    if {$at_pin eq "" || $slew eq "" || [llength $arrivals] == 0} {
      puts $latency "$copy: no arrival found"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set model_min [interpolate $view_min $slew]
    set model_max [interpolate $view_max $slew]
    puts $latency [format "%-8s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $copy $at_pin $slew \
      $low $mean $high $model_min $model_max [expr {$mean - $model_max}] [expr {$at_pin + $mean}]]
  }
  puts $latency "entry: clock arrival at the first cells inside the copy; flat_*: from there to its registers"
  puts $latency "([llength $arrivals] in the last copy); view_*: the view's clock-tree delay at the entry slew,"
  puts $latency "its max set to the latest register at a zero slew; mean_gap: flat_mean less view_max; absolute: entry plus flat_mean."
}
close $latency

# PARTITION OUTPUT SLEW
# At SS every net that a copy's output drives is read at its driver inside the copy and at each
# load, against 90% of the limit that the timer applies at the pin: the library's max_transition,
# or the SDC's where that is tighter.
set slew_share 0.9
set output_rows {}
set output_nets 0
if {$corner eq "ss"} {
  foreach copy $copies {
    foreach pin [get_pins -quiet $copy/* -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      incr output_nets
      with_output_to_variable text {
        report_check_types -max_slew -net $net -max_count 100000 -no_line_splits -digits 2
      }
      foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((MET|VIOLATED)\)$} $line -> name limit slew]} {
          lappend output_rows [list [expr {$slew / $limit}] $slew $limit $name [get_full_name $pin]]
        }
      }
    }
  }
  set output_rows [lsort -real -decreasing -index 0 $output_rows]
  set output_over 0
  foreach row $output_rows {
    if {[lindex $row 0] > $slew_share} {
      incr output_over
    }
  }
  puts $figures "output_slew_nets $output_nets"
  puts $figures "output_slew_pins [llength $output_rows]"
  puts $figures "output_slew_over_share $output_over"
  if {[llength $output_rows] > 0} {
    lassign [lindex $output_rows 0] share slew limit
    puts $figures [format "output_slew_worst_ps %.1f of %.1f" $slew $limit]
  }
  foreach row [lrange $output_rows 0 4] {
    lassign $row share slew limit name output
    puts $figures [format "output_slew_pin %.1f ps of %.1f (%.1f%%) at %s on %s" $slew $limit \
      [expr {100 * $share}] $name $output]
  }
}

# VERDICT
# A negative judged slack passes only while signoff/pending lists flat-MODE-CORNER-SIDE.
set listed {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^(flat-\S+)\s} "$line " -> key]} {
      lappend listed $key
    }
  }
  close $file
}
set status 0
if {[llength $unannotated_loaded] > 0} {
  puts $figures "verdict parasitics fail, [llength $unannotated_loaded] loaded drivers without parasitics"
  set status 1
}
if {$corner eq "ss"} {
  if {[llength $output_rows] == 0} {
    puts $figures "verdict slew fail, no partition output net found"
    set status 1
  } elseif {$output_over > 0} {
    set share [expr {round(100 * $slew_share)}]
    puts $figures "verdict slew fail, $output_over pins on partition outputs' nets above $share% of their limit"
    set status 1
  } else {
    puts $figures "verdict slew pass"
  }
}
foreach side [dict get $judged $corner] {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set worst [worst_slack -$delay]
  set key flat-$mode-$corner-$side
  if {$worst >= 0} {
    puts $figures "verdict $side pass"
  } elseif {$key in $listed} {
    puts $figures "verdict $side open, listed as $key in $pending_file"
  } else {
    puts $figures "verdict $side fail"
    set status 1
  }
}
puts $figures "seconds [expr {[clock seconds] - $started}]"
puts $figures "end"
close $figures
exit $status
