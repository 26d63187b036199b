create_clock -name core_clk -period 943 [get_ports core_clk]
set_input_delay -clock core_clk 465 [get_ports {in_vaild* in_token* in_data0* in_data1*}]
