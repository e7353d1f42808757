###############################################################################
# Created by write_sdc
###############################################################################
current_design good
create_clock -name core_clk -period 1250.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {bus_q$_DFF_P_/CLK}] [get_ports {in_valid}]
set_false_path -hold\
    -from [get_ports {in_valid}]
