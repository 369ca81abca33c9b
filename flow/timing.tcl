# Setup slack by clock: worst and total negative, and failing endpoints

proc report_clock_slack {stage file {scenes {}} {delay max}} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %9s" clock wns_ns tns_ns failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    set options [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
                    -endpoint_path_count 1 -sort_by_slack {*}$options] {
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

# Setup and hold by scene: worst and total negative slack, and failing
# endpoints, for each mode at each corner
proc report_scene_slack {stage file} {
  set out [open $file w]
  puts $out [format "%-11s %10s %10s %8s %10s %10s %8s" scene setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set line [format "%-11s" $name]
    foreach delay {max min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq ""} {
          set worst $slack
        }
        set total [expr {$total + $slack}]
        incr failing
      }
      if {$worst eq ""} {
        set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack] 0] slack]]
      }
      append line [format " %10.3f %10.3f %8d" $worst $total $failing]
    }
    puts $out $line
    puts "$stage: $line"
  }
  close $out
}
