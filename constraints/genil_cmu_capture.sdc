# CLOCKS
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Capture takes D at every scan flop and pulses one clock, clk_core twice at 709 ps for launch-on-capture.
# test_mode holds the asynchronous resets of the reset synchronizers and the TAP off, and their flops are scanned.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
set scan_budget 71
set tap_budget 9000
source [file join [file dirname [info script]] genil_cmu_ports.sdc]

# EXCEPTIONS AT CORE SPEED
source [file join [file dirname [info script]] genil_cmu_exceptions.sdc]
