# laypnr's own commands behind the flow's checks (flow/steps.tcl)

proc route_fits {congestion_report routability_report} {
  return [check_routability -report_file $routability_report]
}

proc route_violations {router_report final_report} {
  detailed_route -check_only -output_drc $final_report
  set report [open $final_report]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

proc wiring_faults {} {
  return [check_wiring]
}

# Without -for_timing the timer sees the extraction only through a SPEF
# (LPN-0014).
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
