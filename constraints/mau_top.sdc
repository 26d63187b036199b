# CLOCKS
# The mode files set the periods. Read alone, this file is the layout's, at the functional periods with scan_en and
# test_mode free so that repair also sees the shift paths and the reset bypass.
if {![info exists core_period]} {
  set core_period 943
  set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The replay-queue SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# INGRESS, EGRESS AND SCAN PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {ing_valid* ing_data0* ing_data1* egr_ready* scan_en test_mode scan_in*}]
set core_outputs [get_ports {ing_ready* egr_valid* egr_data0* egr_data1* scan_out*}]
set_input_delay {*}$core_edge -max 380 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 425 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# REGISTER RING PORTS
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* scan_ring_in}]
set ring_outputs [get_ports {ring_out* scan_ring_out}]
set_input_delay {*}$ring_edge -max 2500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# RESETS
# Both reset ports are asynchronous and feed their domain's two-flop synchronizer, so the paths to it are bounded
# to one core period and have no hold check. The test-mode bypass behind it is off in every timed mode.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n ring_rst_n}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE AND RING CROSSINGS
# The two clocks are unrelated. Every crossing is a request and acknowledge handshake through two-flop synchronizers,
# with its data held under the request, so each direction is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
