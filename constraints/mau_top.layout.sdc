# LAYOUT SESSION
# The layout runs one session at the functional periods, with scan_en and test_mode free so that repair also
# sees the shift paths and the reset bypass. Neither changes inside a functional cycle: the functional mode holds
# both at 0, and in shift every clock runs at 10 ns, where sign-off times these paths in full. So a path from
# them may take the ten core periods of a shift cycle, and its hold check stays at the launching edge. Sign-off
# reads the mode files, which hold both ports by case analysis, and never this file. The layout reads it
# after the top's shared constraints.

set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# The shared constraints bound every core to ring path by one core period, and that bound outranks the
# multicycle above. The same ten periods apply from both ports into the ring domain.
set_max_delay -ignore_clock_latency 9430 -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
