# psync, scan shift mode

# Mode
# Shift mode, so each root mux passes scan_clk and all four trees run from it, each with its own insertion.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode, so every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name scan_clk -period 40.0 -waveform {0 20.0} [get_ports scan_clk]

# The smp root mux also sends scan_clk out on the ltx_clk pin. Defined as a clock there, the port does not
# count as an untimed output. The clock captures nothing.
create_generated_clock -name ltx_clk -source [get_ports scan_clk] -divide_by 1 [get_ports ltx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the clock's mean arrival at its registers once the tree is built.
source /opt/signoff/sdc.tcl

# Scan ports, a quarter of the scan_clk period each way
set scan_mean [at_mean_arrival scan_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_mean -max 10.0 $scan_inputs
set_input_delay {*}$scan_mean -min 0.0 $scan_inputs
set_output_delay {*}$scan_mean -max 10.0 $scan_outputs
set_output_delay {*}$scan_mean -min 0.0 $scan_outputs

# Functional ports
# While the chains shift, the tester holds the functional inputs and resets steady and reads no functional
# output, and every register takes its scan input. These ports are therefore bounded like asynchronous ones,
# at a quarter of the scan period. A hold check would only add buffers and tie their registers to the mean
# scan_clk arrival. The zero delays only give each port a clock for the timer's checks.
set functional_inputs [get_ports {tone_* lrx_data* lrx_frame wgt_ready
                                  host_awvalid host_awaddr* host_wvalid host_wdata* host_wstrb* host_bready
                                  host_arvalid host_araddr* host_rready
                                  core_rst_n ctl_rst_n smp_rst_n lrx_rst_n}]
set functional_outputs [get_ports {ltx_data* ltx_frame wgt_data* wgt_elem* wgt_beam* wgt_last wgt_valid
                                   host_awready host_wready host_bvalid host_bresp* host_arready host_rvalid
                                   host_rdata* host_rresp* host_irq}]
set_input_delay -clock scan_clk 0.0 $functional_inputs
set_output_delay -clock scan_clk 0.0 $functional_outputs
# Functional inputs and resets are bounded only, since nothing samples them during shift.
set_max_delay 10.0 -ignore_clock_latency -from $functional_inputs
# Functional outputs are bounded only, since the tester reads none of them during shift.
set_max_delay 10.0 -ignore_clock_latency -to $functional_outputs
# No hold check on the functional inputs, which hold still during shift.
set_false_path -hold -from $functional_inputs
# No hold check on the functional outputs, which nobody strobes during shift.
set_false_path -hold -to $functional_outputs
