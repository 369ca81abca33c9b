# psync, functional mode

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Mode
# Functional mode, so each root mux passes its own domain clock and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode, so every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Clocks
# The grade sets the core period (8.51 ns at 117.5 MHz, 8.0 ns at 125 MHz). ctl_clk is core_clk divided by
# two at the chip's clock generator, and every bound below that follows from a period is derived here.
set core_period $::env(CORE_PERIOD)
set ctl_period [expr {2.0 * $core_period}]
set smp_period 10.0
set lrx_period 10.0
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 [expr {$ctl_period / 2.0}]] [get_ports ctl_clk]
create_clock -name smp_clk -period $smp_period -waveform [list 0 [expr {$smp_period / 2.0}]] [get_ports smp_clk]
create_clock -name lrx_clk -period $lrx_period -waveform [list 0 [expr {$lrx_period / 2.0}]] [get_ports lrx_clk]

# ltx_clk is smp_clk after the smp tree and the forwarding cell, defined on the output port so that the
# transmit window below is measured at the pins.
create_generated_clock -name ltx_clk -source [get_ports smp_clk] -divide_by 1 [get_ports ltx_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {smp_clk lrx_clk ltx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from each clock's mean arrival at its registers once the tree is built.
source /opt/signoff/sdc.tcl

# Tone samples
set smp_mean [at_mean_arrival smp_clk]
set tone_inputs [get_ports tone_*]
set_input_delay {*}$smp_mean -max 4.0 $tone_inputs
set_input_delay {*}$smp_mean -min 0.5 $tone_inputs

# Link transmit
set ltx_outputs [get_ports {ltx_data* ltx_frame}]
set_output_delay {*}$smp_mean -max 5.0 $ltx_outputs
set_output_delay {*}$smp_mean -min 0.0 $ltx_outputs

# Data-to-clock window: every transmit pin must switch within 0.4 ns of the ltx_clk pin. The window compares
# two branches of the smp tree, so it is applied once the tree exists. On ideal clocks it would fail by the
# transmit flops' clock-to-output, which the forwarding cell is chosen to match.
if {$tree_built} {
    set_output_delay -clock ltx_clk -max -0.4 -add_delay $ltx_outputs
    set_output_delay -clock ltx_clk -min 0.4 -add_delay $ltx_outputs
    # The window is checked against the ltx_clk edge made by the same smp_clk edge, so setup moves back one
    # cycle onto the launch edge.
    set_multicycle_path -setup 0 -from [get_clocks smp_clk] -to [get_clocks ltx_clk]
    # Hold is checked on that same edge, which makes the window two-sided.
    set_multicycle_path -hold -1 -from [get_clocks smp_clk] -to [get_clocks ltx_clk]
}

# Link receive, at the lrx_clk pin because the neighbour forwards the clock with the data
set lrx_inputs [get_ports {lrx_data* lrx_frame}]
set_input_delay -clock lrx_clk -max 4.5 $lrx_inputs
set_input_delay -clock lrx_clk -min 1.5 $lrx_inputs

# Weights
set core_mean [at_mean_arrival core_clk]
set wgt_inputs [get_ports wgt_ready]
set wgt_outputs [get_ports {wgt_data* wgt_elem* wgt_beam* wgt_last wgt_valid}]
set_input_delay {*}$core_mean -max 4.3 $wgt_inputs
set_input_delay {*}$core_mean -min 0.0 $wgt_inputs
set_output_delay {*}$core_mean -max 4.3 $wgt_outputs
set_output_delay {*}$core_mean -min 0.0 $wgt_outputs

# Host
set ctl_mean [at_mean_arrival ctl_clk]
set host_inputs [get_ports {host_awvalid host_awaddr* host_wvalid host_wdata* host_wstrb* host_bready
                            host_arvalid host_araddr* host_rready}]
set host_outputs [get_ports {host_awready host_wready host_bvalid host_bresp* host_arready host_rvalid
                             host_rdata* host_rresp* host_irq}]
set_input_delay {*}$ctl_mean -max 7.7 $host_inputs
set_input_delay {*}$ctl_mean -min 0.0 $host_inputs
set_output_delay {*}$ctl_mean -max 7.7 $host_outputs
set_output_delay {*}$ctl_mean -min 0.0 $host_outputs

# Scan ports, idle here
# The stitching decides the domain in which each chain starts and ends, so the scan ports are timed against
# every functional clock at a quarter of its period. The chain's own clock gives the real check, and the
# others are crossings, bounded below.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_add {}
foreach {scan_clock scan_period} [list smp_clk $smp_period lrx_clk $lrx_period core_clk $core_period ctl_clk $ctl_period] {
    set scan_quarter [expr {$scan_period / 4.0}]
    set scan_mean [at_mean_arrival $scan_clock]
    set_input_delay {*}$scan_mean -max $scan_quarter {*}$scan_add $scan_inputs
    set_input_delay {*}$scan_mean -min 0.0 {*}$scan_add $scan_inputs
    set_output_delay {*}$scan_mean -max $scan_quarter {*}$scan_add $scan_outputs
    set_output_delay {*}$scan_mean -min 0.0 {*}$scan_add $scan_outputs
    set scan_add -add_delay
}

# Crossings between smp and core/ctl
# smp_clk to core_clk is asynchronous. Every path ends in a synchronizer or in held data that a synchronized
# toggle qualifies, so it needs a bound of one core_clk period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# core_clk to smp_clk is asynchronous (read pointer, reset flags), bounded by the core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# smp_clk to ctl_clk is asynchronous (status handshake, and smp's reset clearing the held configuration),
# bounded by the shorter of the two periods.
set_max_delay [expr {min($smp_period, $ctl_period)}] -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ctl_clk]
# ctl_clk to smp_clk is asynchronous (configuration handshake, and ctl's reset clearing the held status),
# bounded the same way.
set_max_delay [expr {min($smp_period, $ctl_period)}] -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks smp_clk]
# Asynchronous clocks have no edge pair to hold against. The synchronizers take care of it.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {core_clk ctl_clk}]
# No hold check into smp either, for the same reason.
set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to [get_clocks smp_clk]

# Crossings with lrx
# lrx_clk is asynchronous to every other clock. Its frame handshake and strobe enter smp through
# synchronizers, and the scan chains' lockup latches may join it to core or ctl registers. The core_clk
# period, the shortest of the four, bounds all of them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks lrx_clk] -to [get_clocks {smp_clk core_clk ctl_clk}]
# Into lrx (the frame acknowledge), asynchronous and synchronized there, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {smp_clk core_clk ctl_clk}] -to [get_clocks lrx_clk]
# No hold check out of lrx, which is asynchronous to the capturing clocks.
set_false_path -hold -from [get_clocks lrx_clk] -to [get_clocks {smp_clk core_clk ctl_clk}]
# No hold check into lrx either.
set_false_path -hold -from [get_clocks {smp_clk core_clk ctl_clk}] -to [get_clocks lrx_clk]

# Raw resets
# A raw reset has no clock and feeds only the first stage of its domain's reset synchronizer. The zero input
# delays give each port a clock for the timer's checks, and the maximum delays below replace its setup check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ctl_clk 0.0 [get_ports ctl_rst_n]
set_input_delay -clock smp_clk 0.0 [get_ports smp_rst_n]
set_input_delay -clock lrx_clk 0.0 [get_ports lrx_rst_n]
# core_rst_n is asynchronous, bounded by one core_clk period to its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.chain_q[0]*/D}]
# ctl_rst_n is asynchronous, bounded by one ctl_clk period to its synchronizer.
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports ctl_rst_n] -to [get_pins {u_ctl_reset_sync.chain_q[0]*/D}]
# smp_rst_n is asynchronous, bounded by one smp_clk period to its synchronizer.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n] -to [get_pins {u_smp_reset_sync.chain_q[0]*/D}]
# lrx_rst_n is asynchronous, bounded by one lrx_clk period to its synchronizer.
set_max_delay $lrx_period -ignore_clock_latency -from [get_ports lrx_rst_n] -to [get_pins {u_lrx_reset_sync.chain_q[0]*/D}]
# No hold check on the raw resets, which are asynchronous to every clock.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n smp_rst_n lrx_rst_n}]
