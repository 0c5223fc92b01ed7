# SCAN OUTPUTS
# Each chain ends in a lockup latch that opens half a cycle late, and scan_out is strobed only in shift.
# Setup to scan_out is left out at core speed, and hold stays.
set_false_path -setup -to [get_ports {scan_out[*]}]
