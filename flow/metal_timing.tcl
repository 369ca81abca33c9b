# Timing of the metal-only change's new paths, in one mode at one corner
# and one core period, with extracted wires. One session each, because
# with several corners loaded the generated ltx_clk takes the slow
# corner's latency at the others.

set timing_corners [list $::env(FLOW_CORNER)]
set timing_modes [list $::env(FLOW_MODE)]
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clocks.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set period $::env(CORE_PERIOD)
extract_for_timing $platform_dir/IHP_rcx_patterns.rules
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set out [open $reports/metal_timing_${mode}_${corner}_p$period.rpt w]
puts $out "New paths of the metal-only change: $check in $mode at $corner, core_clk $period ns, extracted wires"

# Every path through a net of the change
puts $out [format "%-28s %-60s %9s" net "worst endpoint" slack_ns]
set worst ""
foreach net [lsort [lmap net [get_nets metal_*] {get_full_name $net}]] {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out [format "%-28s %-60s %9s" $net "no timed path" -]
    continue
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  puts $out [format "%-28s %-60s %9.3f" $net [get_full_name [$path pin]] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $out [format "worst %s slack over the new paths: %.3f ns" $check $worst]

# Clock of the wait count against the core domain's registers
if {$mode eq "func"} {
  set core_pins [register_clock_pins core_clk]
  set mean [mean_latency $core_pins $corner core_clk]
  set latencies [lmap pin $core_pins {pin_latency $pin $corner core_clk}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $out [format "core_clk registers: mean %.3f ns, %.3f to %.3f ns" $mean $low $high]
  foreach pin [get_pins -of_objects [get_nets metal_stop_clock] -filter "direction == input"] {
    set latency [pin_latency $pin $corner core_clk]
    puts $out [format "%-28s %.3f ns, %+.3f ns from the mean" [get_full_name $pin] $latency [expr {$latency - $mean}]]
  }
}
close $out
puts "metal_timing: $mode $corner at $period ns, worst $check slack over the new paths [format %.3f $worst] ns"
