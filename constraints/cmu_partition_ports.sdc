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

# The histogram and log macros have typical Liberty only, so their arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# BUDGETS AT THE PARTITION PINS
#
# The partition budgets are taken from the top budgets so that flat timing closes.
# Wire figures are from SS LVT cells: BUFx4 repeaters every 100 um of M5 (19.3 ohm/um,
# 0.172 fF/um) give about 65 ps a stage, so 0.65 ps/um. A clock-to-Q is about 50 ps and
# a setup about 25 ps. The levels may differ in clock arrival by up to 30 ps, which is
# the window allowed for port registers.
#
# Outer edge. A top port with 355 ps outside reaches the partition pin through one
# port buffer and under 10 um of wire in the strip beside the die edge, about 30 ps.
# The partition pin therefore sees 355 + 30 = 385 ps, in and out.
#
# Inner edge. Both ends of every path are registers. The top side holds the register,
# the channel and up to 300 um of spine (195 ps) and the 30 ps clock window:
# 50 + 195 + 30 = 275 ps for inputs and 195 + 25 + 30 = 250 ps for outputs. Both are
# set at 280 ps, which leaves the partition about 400 ps from pin to register.
#
# Scan pins in shift. The 4 ns of the top scan pins grows by up to 430 um of spine to
# the south edge (280 ps) and the 30 ps window, so 4310 ps. Outside shift the scan
# pins carry no data and take the inner-edge figure.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set outer_inputs [get_ports {port_evt_valid[*] port_evt_data[*]}]
set outer_outputs [get_ports {port_credit[*]}]
set inner_inputs [get_ports {rst_core_n glb_level[*] sum_rpt_ready reg_req_* bist_run test_mode}]
set inner_outputs [get_ports {sum_tc_count[*] sum_rpt_valid sum_rpt_data[*] reg_rsp_* bist_done bist_fail[*]}]

# PORT SIDE
set_input_delay {*}$core -max 385 $outer_inputs
set_input_delay {*}$core -min 0 $outer_inputs
set_output_delay {*}$core -max 385 $outer_outputs
set_output_delay {*}$core -min 0 $outer_outputs

# SUMMARIES, GLOBAL LEVEL, REGISTER BUS, BIST AND RESET
set_input_delay {*}$core -max 280 $inner_inputs
set_input_delay {*}$core -min 0 $inner_inputs
set_output_delay {*}$core -max 280 $inner_outputs
set_output_delay {*}$core -min 0 $inner_outputs

# SCAN
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
