# Data-to-clock skew of the link transmit pins at one corner

source [file dirname [info script]]/layout.tcl

set skew_limit 0.4
set data_ports {ltx_data[0] ltx_data[1] ltx_data[2] ltx_data[3] ltx_frame}

# Without a tree the transmit flops and the forwarding cell share no
# buffer, and the skew would only show the ideal clock.
set forward [$block findInst u_ltx_clock_forward.u_delay]
if {$forward eq "NULL"} {
  check_error "psync-own-transmit-skew: $corner: no forwarding cell u_ltx_clock_forward.u_delay"
}
set clock_driver ""
foreach iterm [[[$forward findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_driver [[$iterm getInst] getMaster]
  }
}
if {$clock_driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf)} [$clock_driver getName]]} {
  check_error "psync-own-transmit-skew: $corner: no clock tree (the forwarding cell hangs on the root)"
}

set parasitics [load_timing]
puts "transmit pins at $corner, func mode, $parasitics, no derates"
unset_timing_derate

# Each pin is compared with the rising ltx_clk edge that the same smp_clk
# edge makes, for both directions of the data.
# The clock pin carries ltx_clk itself, whose source is smp_clk at its port.
proc port_arrivals {port clock} {
  global corner
  with_output_to_variable text [list report_arrival -digits 6 $port]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    check_error "psync-own-transmit-skew: $corner: no $clock arrival at $port"
  }
  return [list $rise_late $fall_late]
}

set clock_arrival [lindex [port_arrivals ltx_clk ltx_clk] 0]
set worst 0.0
set worst_port ""
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-12s %-6s %10s %10s %10s" port corner rise_ns fall_ns clock_ns]
foreach port $data_ports {
  lassign [port_arrivals $port smp_clk] rise fall
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    check_error "psync-own-transmit-skew: $corner: no rise and fall at $port"
  }
  puts $report [format "%-12s %-6s %10.3f %10.3f %10.3f" $port $corner $rise $fall $clock_arrival]
  foreach arrival [list $rise $fall] {
    set skew [expr {$arrival - $clock_arrival}]
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set worst_port $port
    }
  }
}
close $report

set line [format "psync-own-transmit-skew: %s %+.3f ns at %s against ltx_clk (limit 0.4 either way)" $corner $worst \
  $worst_port]
if {abs($worst) > $skew_limit} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
