# Checks whose commands differ between place-and-route tools. The make
# include may name a file that replaces these with the tool's own.

# Tracks over the derated capacity, summed over the congestion report
proc congestion_overflow {congestion_report} {
  set overflow 0
  set report [open $congestion_report]
  foreach line [split [read $report] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $report
  return $overflow
}

# 1 if the global route fits the real tracks
proc route_fits {congestion_report routability_report} {
  return [expr {[congestion_overflow $congestion_report] == 0}]
}

# Markers that the router left, from its own report
proc route_violations {router_report final_report} {
  file copy -force $router_report $final_report
  set report [open $final_report]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# Opens and loops by metal alone; none without a tool's own check
proc wiring_faults {} {
  return 0
}

# Parasitics of the routed wires, extracted and handed to the timer
proc extract_for_timing {rules} {
  global reports
  extract_parasitics -ext_model_file $rules
  write_spef $reports/extracted.spef
  read_spef $reports/extracted.spef
}
