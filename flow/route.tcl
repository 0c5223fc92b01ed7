source flow/common.tcl

read_corner_views {ss ff}
read_db $stage_dir/grt.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# DETAILED ROUTE
# A stop file ends a route that no longer converges, with its violations left for the report.
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $stage_dir/route.drc -verbose 1 {*}[route_options $stage_dir/route.stop]

# REPAIR ON EXTRACTED WIRES
set rules $::env(PLATFORM)/rcx_patterns.rules
# Setup is repaired to a margin, since sign-off's extraction read the partition's setup slack
# 4.1 ps below the flow's in its first whole run. Sized alone, the partition's worst path kept
# 0.8 ps, so this repair may change a cell's Vt; the share is counted after the stage.
set setup_margin 6.0
extract_for_timing $rules
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < 0} {
  repair_extracted_timing $rules [list -setup_margin $setup_margin] [expr {$::env(HOLD_MARGIN) / 2.0}] \
    $stage_dir/route.drc $stage_dir/route.stop
}

# CHECKS
# The database is written before the last extraction, which drops the router's patches.
set violations [count_route_violations $stage_dir/route.drc]
set faults [count_wiring_faults]
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# REPORTS
extract_for_timing $rules
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/route.timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $stage_dir/route.timing
report_clock_skew -digits 1 >> $stage_dir/route.timing
write_summary route
set summary [open $stage_dir/route.summary a]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
close $summary
