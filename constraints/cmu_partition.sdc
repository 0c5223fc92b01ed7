# CLOCK
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# PORTS
# scan_en and test_mode stay free here, so the flow repairs hold on the shift paths too.
set scan_budget 280
source [file join [file dirname [info script]] cmu_partition_ports.sdc]

# EXCEPTIONS AT CORE SPEED
source [file join [file dirname [info script]] cmu_partition_exceptions.sdc]
