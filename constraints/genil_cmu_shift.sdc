# CLOCKS
# One tester clock drives all three clock pins at 10 ns in shift, so the clocks are timed as one and the lockup paths between them are checked.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Shift selects the scan inputs of every flop and enables every clock gate. test_mode holds the
# asynchronous resets of the reset synchronizers and the TAP off, and their flops are scanned.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
set scan_budget 4000
set tap_budget 4000
source [file join [file dirname [info script]] genil_cmu_ports.sdc]

# RESETS
# The tester changes the resets only while the clocks are stopped, so each pin is bounded by one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n trst_n}]

# FUNCTIONAL CROSSINGS
# In shift a flop takes SI, so the functional D inputs of the synchronizers and held-data registers carry nothing.
# Their clocks are built as separate trees, and a hold check on D across them would only add buffers, so it is dropped.
# Setup on those inputs and every path into SI, lockup latches included, stay timed. The cut starts at
# registers, because a chain can enter a plain flop of the test port through its scan multiplexer and D.
set core_data [get_pins -of_objects [all_registers -cells -edge_triggered -clock clk_core] -filter "lib_pin_name == D"]
set ring_data [get_pins -of_objects [all_registers -cells -edge_triggered -clock clk_ring] -filter "lib_pin_name == D"]
set test_data [get_pins -of_objects [all_registers -cells -edge_triggered -clock tck] -filter "lib_pin_name == D"]
set_false_path -hold -from [all_registers -clock {clk_ring tck}] -to $core_data
set_false_path -hold -from [all_registers -clock clk_core] -to $ring_data
set_false_path -hold -from [all_registers -clock clk_core] -to $test_data
