# CLOCK
# The tester clock reaches clk_core at 10 ns in shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROL
# Shift selects the scan inputs of every flop and enables every clock gate through scan_en.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
set scan_budget 4310
source [file join [file dirname [info script]] cmu_partition_ports.sdc]
