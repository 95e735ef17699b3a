# Deliberately names a port that the partition does not have
set_input_delay 100 -clock core_clk [get_ports fill_strobe]
