# CLOCK
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROL
# Functional operation holds both test inputs low, so scan multiplexers select D and the reset path runs through the top synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
set scan_budget 280
source [file join [file dirname [info script]] cmu_partition_ports.sdc]

# EXCEPTIONS AT CORE SPEED
source [file join [file dirname [info script]] cmu_partition_exceptions.sdc]
