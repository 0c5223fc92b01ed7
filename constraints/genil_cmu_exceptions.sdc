# RESETS
# Each reset pin is asynchronous and is released through its own synchronizer, so the pin gets only a bound of one period of its clock and no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# Each bound starts at the registers of the launching clock, so that a scan input timed on one
# clock and captured on another keeps its port budget and its hold check.

# RING TO CORE
# The register request and the ring reset pass two-flop synchronizers, and address and write data are held while the request is high.
# One core period bounds the held data, which then settles before the synchronized request can use it.
set_max_delay 709 -ignore_clock_latency -from [all_registers -clock clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_ring] -to [get_clocks clk_core]

# CORE TO RING
# The acknowledge and the core reset pass two-flop synchronizers, and read data and status are held while the acknowledge is high.
# One ring period bounds the held data for the same reason.
set_max_delay 4000 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_ring]

# TEST PORT TO CORE
# The BIST start is a level from a test-port register and passes a two-flop synchronizer and edge detector, so one core period bounds it.
set_max_delay 709 -ignore_clock_latency -from [all_registers -clock tck] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock tck] -to [get_clocks clk_core]

# CORE TO TEST PORT
# BIST done passes a two-flop synchronizer, and the fail flags are held once done is set, so one tck period bounds them.
set_max_delay 20000 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks tck]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks tck]

# SCAN OUTPUTS
# A partition chain ends in a lockup latch that opens half a cycle late, up to 430 um from the scan pins,
# and scan_out is strobed only in shift. Setup to scan_out is left out at core speed, and hold stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

# SCAN INPUTS
# Outside shift a scan input carries nothing: each of its paths ends at an SI pin of a flop that
# takes D, and a top chain can start in another clock domain than the clock its budget is on.
# The ports are therefore bounded by one shift period, as in shift, and hold stays timed. The
# equivalence check (make equiv) proves the netlist with scan_en at 0 equal to the RTL, which
# reads no scan input, so no functional path starts at these ports.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
