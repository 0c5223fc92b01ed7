source flow/common.tcl

read_views ss
read_db $stage_dir/floorplan.odb
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_chains.tcl
set chains {}
for {set index $::env(SCAN_FIRST)} {$index < $::env(SCAN_FIRST) + $::env(SCAN_COUNT)} {incr index} {
  lappend chains [list $index scan_in\[$index\] scan_out\[$index\]]
}
stitch_scan_chains $chains $::env(SCAN_END_LOCKUP)
global_connect
pin_output_buffers

# REPAIR
estimate_parasitics -placement
repair_design
price_area_low
repair_timing -setup
restore_port_buffers
detailed_placement
check_placement

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/place.timing
report_checks -path_delay max -group_path_count 20 -format end >> $stage_dir/place.timing
save_stage place
