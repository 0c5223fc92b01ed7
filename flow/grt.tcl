source flow/common.tcl

read_corner_views {ss ff}
read_db $stage_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -congestion_report_file $stage_dir/grt.congestion -allow_congestion

# REPAIR ON ROUTES
estimate_parasitics -global_routing
repair_design
# Placement and the tree leave the SLVT share near its limit, so this repair keeps each cell's Vt.
repair_timing -setup {*}[keep_vt_options]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
# The second route must close without overflow, or the stage stops here.
global_route -congestion_report_file $stage_dir/grt.congestion

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/grt.timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $stage_dir/grt.timing
report_clock_skew -digits 1 >> $stage_dir/grt.timing
save_stage grt

# GATE
# Detailed routing starts only from routes whose setup is within 5 % of the shortest period.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set slack [worst_slack -max]
if {$slack < -0.05 * $period} {
  error [format "global route: worst setup slack %.1f ps is beyond 5 %% of %.0f ps" $slack $period]
}
