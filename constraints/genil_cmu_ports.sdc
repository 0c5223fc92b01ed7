# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK SLEW
set_max_transition 60 -clock_path [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The source table and throttle queue macros have typical Liberty only, so their arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# MEAN CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set test_clock [at_mean_arrival tck]

# PORT EVENTS AND CREDIT PACING
set_input_delay {*}$core -max 355 [get_ports {port_evt_valid[*] port_evt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {port_evt_valid[*] port_evt_data[*]}]
set_output_delay {*}$core -max 355 [get_ports {port_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {port_credit[*]}]

# THROTTLE STREAM
set_input_delay {*}$core -max 284 [get_ports thr_ready]
set_input_delay {*}$core -min 0 [get_ports thr_ready]
set_output_delay {*}$core -max 284 [get_ports {thr_valid thr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {thr_valid thr_data[*]}]

# REGISTER RING
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_head ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_head ring_in_data[*]}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_head ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_head ring_out_data[*]}]

# TEST PORT
set_input_delay {*}$test_clock -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test_clock -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test_clock -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$test_clock -min 0 [get_ports tap_tdo]

# SCAN
# Outside shift the scan pins carry no data. They are timed on clk_core with a nominal tenth of the period outside (71 ps), so that no path is left unconstrained.
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
