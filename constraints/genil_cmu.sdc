# CLOCKS
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORTS
# scan_en and test_mode stay free here, so the flow repairs hold on the shift paths too.
set scan_budget 71
set tap_budget 9000
source [file join [file dirname [info script]] genil_cmu_ports.sdc]

# EXCEPTIONS AT CORE SPEED
source [file join [file dirname [info script]] genil_cmu_exceptions.sdc]

# TEST CONTROLS
# Left free here, the two test inputs reach flops of every clock. They are static in every mode
# (the sign-off modes hold them by case analysis), so the flow bounds them by one shift period and
# keeps their hold, which still repairs the shift paths.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
