source flow/common.tcl

read_corner_views {ss ff}
read_db $stage_dir/route.odb
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fillers only: decaps added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
# ASAP7 has no antenna rules, so the check is run for its report alone.
set antennas [check_antennas -report_file $stage_dir/final.antenna]
set faults [count_wiring_faults]

# DATABASE AND NETLIST
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final.pg.v
write_sdc $stage_dir/final.sdc

# TIMING AT EACH CORNER
extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
write_spef $stage_dir/final.spef
set report $stage_dir/final.timing
report_checks -corner ss -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -corner ff -path_delay min -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_tns >> $report
report_wns >> $report

write_summary final
set summary [open $stage_dir/final.summary a]
puts $summary [format "setup_worst_slack_ss_ps %.1f" [worst_slack -corner ss -max]]
puts $summary [format "hold_worst_slack_ff_ps %.1f" [worst_slack -corner ff -min]]
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $faults"
close $summary
