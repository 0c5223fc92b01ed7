# CLOCK
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROL
# Capture takes D at every scan flop, and a launch-on-capture pair is two pulses 709 ps apart.
# test_mode has no load here and the memories have no test path, so their read data reach the logic as in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
set scan_budget 280
source [file join [file dirname [info script]] cmu_partition_ports.sdc]

# EXCEPTIONS AT CORE SPEED
source [file join [file dirname [info script]] cmu_partition_exceptions.sdc]
