current_design srch
create_clock -name clk_core -period 8.6800 [get_ports {clk_core}]
set_input_delay 3.1000 -clock [get_clocks {clk_core}] -max [get_ports {smp_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min [get_ports {smp_valid}]
set_output_delay 3.9000 -clock [get_clocks {clk_core}] -max [get_ports {rpt_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min [get_ports {rpt_valid}]
set_load -pin_load 0.0100 [get_ports {rpt_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {clk_core}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {smp_valid}]
