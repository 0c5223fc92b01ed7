set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the macros come last.
read_liberty {*}$::env(LIBS_SS) {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
set_dont_use $::env(DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# SOURCES
set rtl_options [list -top $top]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# REGISTERS AND CLOCK GATES
# Registers keep their names and their polarity, so that sign-off's RTL check and
# the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $::env(CLOCK_GATE)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# The inner stages guide the equivalence check of this run's netlist, and leave it unchanged.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth.results
report_cell_usage -flat > $out/synth.cells
write_netlist $out/synth.v

# CELL COUNTS
array set count {cells 0 lvt 0 slvt 0 macros 0 flops 0 latches 0 clock_gates 0}
array set area {cells 0 macros 0}
set cells [open $out/synth.cells]
while {[gets $cells line] >= 0} {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> number size name] || $name eq "cells"} {
    continue
  }
  if {![string match *_ASAP7_75t_* $name]} {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $size}]
    continue
  }
  incr count(cells) $number
  set area(cells) [expr {$area(cells) + $size}]
  if {[string match *_SL $name]} {
    incr count(slvt) $number
  } else {
    incr count(lvt) $number
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr count(flops) $number
  } elseif {[string match DHL* $name] || [string match DLL* $name]} {
    incr count(latches) $number
  } elseif {[string match ICG* $name]} {
    incr count(clock_gates) $number
  }
}
close $cells

set counts [open $out/synth.counts w]
puts $counts "cells $count(cells)"
puts $counts "cells_lvt $count(lvt)"
puts $counts "cells_slvt $count(slvt)"
puts $counts [format "slvt_share_pct %.1f" [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
puts $counts "flops $count(flops)"
puts $counts "latches $count(latches)"
puts $counts "clock_gates $count(clock_gates)"
puts $counts "macros $count(macros)"
puts $counts [format "cell_area_um2 %.1f" $area(cells)]
puts $counts [format "macro_area_um2 %.1f" $area(macros)]
close $counts

set summary [open $out/synth.summary w]
puts $summary "stage synth"
puts $summary "cells $count(cells)"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
puts $summary [format "cell_area_um2 %.1f" $area(cells)]
puts $summary [format "macro_area_um2 %.1f" $area(macros)]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary
