create_clock -name clk -period 709
set_max_transition 60 -clock_path [all_clocks]
