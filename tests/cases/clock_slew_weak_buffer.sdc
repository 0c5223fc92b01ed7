create_clock -name clk -period 709 [get_ports clk]
set_max_transition 60 -clock_path [all_clocks]
