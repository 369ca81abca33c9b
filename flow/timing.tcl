# Setup slack by clock: worst and total negative, and failing endpoints

proc report_clock_slack {stage file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %9s" clock wns_ns tns_ns failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      set line [format "%-10s %10s %12s %9s" $clock - - -]
    } else {
      set line [format "%-10s %10.3f %12.3f %9d" $clock $worst $total $failing]
    }
    puts $out $line
    puts "$stage: $line"
  }
  close $out
}
