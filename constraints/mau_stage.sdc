# CLOCK
# The mode files set the period. Read alone, this file is the layout's, at the functional period with scan_en free
# so that repair also sees the shift paths.
if {![info exists core_period]} {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table SRAMs and the state register files have typical views only, so they take twice the derate.
set table_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $table_macros
set_timing_derate -late 1.10 -cell_delay $table_macros

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# A lane output drives the next stage's input pin across the channel, and such a pin takes up to 13.3 fF
# where the stage's input buffer stands far from it. Against 4 fF two data outputs whose buffers stood
# 150 um from their pins met the slew limit in the stage and missed it at the top by 14 ps.
set lane_loads [get_ports {out_valid* out_token* out_data0* out_data1*}]
set_load 16 $lane_loads
set_max_transition 150 $lane_loads

# LANE PORTS
# A stage's output registers drive its east pins across the 8 um channel straight into the next stage's input
# registers. The specification (Timing budgets, Ports of the stage) keeps 415 ps inside on each side and about
# 15 ps for the channel, and leaves the other 70 ps of the 915 ps after setup uncertainty to the skew between
# neighbouring stages and the derates between a stage and the top. So 500 ps lie outside every lane port, and
# outside release_out and scan_in, which also run register to register.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lane_inputs [get_ports {in_valid* in_token* in_data0* in_data1* scan_in*}]
set lane_outputs [get_ports {out_valid* out_token* out_data0* out_data1* release_out*}]
set_input_delay {*}$core_edge -max 500 $lane_inputs
set_output_delay {*}$core_edge -max 500 $lane_outputs

# Every lane input but scan_in comes from a register, of the stage before or of the top's issue logic, and in
# flat timing of the chip reaches the pin at least 37 ps (data) and 78 ps (valid and token) after the stage's
# mean clock arrival at the fast corner in both modes. The minimum input delays keep about 12 ps of that in
# hand, for the inverter that the data outputs no longer have and for the skew between neighbouring stages;
# flat timing at the fast corner holds them. The minimum output delays hold the stage's own outputs to most of
# the same budget without padding them. scan_in comes from the top's ports and keeps 0.
set_input_delay {*}$core_edge -min 25 [get_ports {in_data0* in_data1*}]
set_input_delay {*}$core_edge -min 60 [get_ports {in_valid* in_token*}]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -min -15 [get_ports {out_data0* out_data1*}]
set_output_delay {*}$core_edge -min -50 [get_ports {out_valid* out_token*}]
set_output_delay {*}$core_edge -min 0 [get_ports release_out*]

# CONTROL AND SCAN PORTS
# freeze and core_rst_n leave registers in the top's north band above each stage's pin. The specification gives
# the top 300 ps for clock-to-output and that wire, and the stage the other 615 ps to spread them to its clock
# gates and control registers. scan_en and scan_out pass through the top between its ports (380 ps in, 425 ps
# out) and the stage's north pins, with 170 ps more for the top's wires.
set control_inputs [get_ports {freeze core_rst_n}]
set_input_delay {*}$core_edge -max 300 $control_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs
set_input_delay {*}$core_edge -max 550 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_output_delay {*}$core_edge -max 595 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
