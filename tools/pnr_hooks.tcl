# ROUTER HOOKS
# The layout stages in flow/ keep to OpenROAD's commands. What they need of laypnr's own
# commands and options is reached through these procs.

# PLACEMENT
# The core has room to spare, so area is priced low against period in every later repair.
proc price_area_low {} {
  set_opt_config -area_per_period 10
}

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless a limit bounds it. 25 ps keeps the port
# registers inside sign-off's window of 5 % of the period.
proc tree_options {} {
  return {-max_skew 25}
}

# REPAIR
proc keep_vt_options {} {
  return {-skip_vt_swap}
}

# EXTRACTION
# The extracted parasitics go to the timer directly, without a SPEF file between.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# LAYERS OF ONE NET
# laypnr keeps a net to a range of routing layers, apart from the ways into its pins, in global
# and detailed route alike.
proc keep_net_layers {net_name range} {
  set_net_routing -layers $range $net_name
}

# DETAILED ROUTE
proc route_options {stop_file} {
  return [list -droute_stop_file $stop_file]
}

# The router's repair weighs area against slack, and by default stops where 1% of the period
# costs more than 10% of the area of the cells it touches; the partition's last setup paths
# cost 9 to 37%.
proc repair_extracted_timing {rules repair_args hold_margin drc_file stop_file} {
  set_opt_config -area_per_period 40
  repair_routed_timing -rounds 1 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -repair_args $repair_args \
    -route_args [list -output_drc $drc_file -droute_stop_file $stop_file]
}

# The check writes its markers to the file, one "violation type" line each.
proc count_route_violations {drc_file} {
  file delete -force $drc_file
  detailed_route -check_only -output_drc $drc_file
  if {![file exists $drc_file]} {
    return 0
  }
  set count 0
  set report [open $drc_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

proc count_wiring_faults {} {
  return [check_wiring]
}
