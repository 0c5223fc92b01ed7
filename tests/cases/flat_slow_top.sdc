source /opt/signoff/sdc.tcl
create_clock -name clk -period 2000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_max_transition 60 -clock_path [all_clocks]
