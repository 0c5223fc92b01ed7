set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)
set started [clock seconds]

# VIEWS, NETLIST AND PARASITICS
set upper [string toupper $corner]
set block_libs {}
if {[info exists ::env(BLOCK_LIBS)]} {
  set block_libs $::env(BLOCK_LIBS)
}
foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# The timer keeps no clock-path slew limit that a script can read back, so the limits that the SDC
# sets are noted on their way in.
set clock_path_limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lsearch -inline -not -glob $args -*]
  }
  uplevel 1 [list sdc_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# Every pin that the timer counts as part of a clock network, from the clock ports through
# buffers, gates and muxes to the clock pins of registers, latches, memories and partitions.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    dict set clock_pins [get_full_name $port] $port
  }
}

# LIMITS
# The limit at each pin is the tightest of the library's max_transition, which the timer reports,
# and the SDC's clock-path limit. The latter is applied here again, because not every timer
# reports it (OpenROAD's own build, which sign-off runs, leaves it out). Data pins are listed as
# well and are dropped.
with_output_to_variable text {
  report_check_types -max_slew -max_count 10000000 -no_line_splits -digits 2
}
set limits {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
    if {[dict exists $clock_pins $name]} {
      dict set limits $name $limit
    }
  }
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_* $master]} {
    return macro
  }
  switch -regexp -- $master {
    {^ICG} { return gate }
    {^(BUF|HB)} { return buffer }
    {^INV} { return inverter }
    {^(DHL|DLL)} { return latch }
    {^(DFF|SDF|ASYNC_DFF)} { return register }
  }
  return logic
}

# SLEWS
set rows {}
set over 0
set unlimited 0
dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set limit none
  if {[dict exists $limits $name]} {
    set limit [dict get $limits $name]
  }
  foreach clock_limit $clock_path_limits {
    if {$limit eq "none" || $clock_limit < $limit} {
      set limit [format %.2f $clock_limit]
    }
  }
  if {$limit eq "none"} {
    incr unlimited
  }
  if {$limit ne "none" && $slew > $limit} {
    incr over
  }
  lappend rows [list $slew $limit [pin_kind $pin] $name]
}
set rows [lsort -real -decreasing -index 0 $rows]

# FIGURES
set figures [open $figures_file w]
puts $figures "run $design $mode $corner"
puts $figures "clock_pins [llength $rows]"
if {[llength $clock_path_limits] > 0} {
  puts $figures "clock_path_limit_ps [tcl::mathfunc::min {*}$clock_path_limits]"
} else {
  puts $figures "clock_path_limit_ps none"
}
puts $figures "pins_without_limit $unlimited"
set worst [lindex $rows 0]
if {[llength $rows] > 0} {
  puts $figures [format "worst_ps %.1f %s %s %s" [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] \
    [lindex $worst 3]]
} else {
  puts $figures "worst_ps none"
}
puts $figures "over_limit $over"

# Worst pin of each kind
set kinds {}
foreach row $rows {
  set kind [lindex $row 2]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind $row
  }
}
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] slew limit - name
  puts $figures [format "worst_%s_ps %.1f %s %s" $kind $slew $limit $name]
}

# Worst pins
puts $figures [format "%-4s %8s %8s %-9s %s" "" slew_ps limit_ps kind name]
foreach row [lrange $rows 0 19] {
  lassign $row slew limit kind name
  puts $figures [format "%-4s %8.1f %8s %-9s %s" pin $slew $limit $kind $name]
}

# VERDICT
# A run with no clock pin fails, because its SDC reached no tree at all. An SDC without a
# clock-path limit fails as well, since the library's own limit is far above the target.
set status 0
if {[llength $rows] == 0} {
  puts $figures "verdict fail, no clock pin found"
  set status 1
} elseif {[llength $clock_path_limits] == 0} {
  puts $figures "verdict fail, the SDC sets no clock-path slew limit"
  set status 1
} elseif {$unlimited > 0} {
  puts $figures "verdict fail, $unlimited clock pins without a slew limit"
  set status 1
} elseif {$over > 0} {
  puts $figures "verdict fail, $over clock pins over their limit"
  set status 1
} else {
  puts $figures "verdict pass"
}
puts $figures "seconds [expr {[clock seconds] - $started}]"
puts $figures "end"
close $figures
exit $status
