# Hand-off SDC with a port that the netlist lacks (tone_z*), for the refusal
create_clock -name core_clk -period 8.51 [get_ports {core_clk}]
create_clock -name ctl_clk -period 17.02 [get_ports {ctl_clk}]
create_clock -name smp_clk -period 10.0 [get_ports {smp_clk}]
create_clock -name lrx_clk -period 10.0 [get_ports {lrx_clk}]
create_generated_clock -name ltx_clk -source [get_ports {smp_clk}] -divide_by 1 [get_ports {ltx_clk}]
set_propagated_clock [all_clocks]
set_input_delay -clock smp_clk -max 5.5236 [get_ports {tone_z*}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n smp_rst_n lrx_rst_n}]
