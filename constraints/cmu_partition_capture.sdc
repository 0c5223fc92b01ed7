# CLOCK
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROL
# Capture pulses run at full rate with the scan multiplexers on D and the test bypasses selected.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
set scan_budget 280
source [file join [file dirname [info script]] cmu_partition_ports.sdc]

# EXCEPTIONS AT CORE SPEED
source [file join [file dirname [info script]] cmu_partition_exceptions.sdc]
