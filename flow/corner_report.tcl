# Timing of a checkpoint in one mode at one corner, each in a session of
# its own, because with several corners loaded the generated ltx_clk takes
# the slow corner's latency at the others.

set timing_corners [list $::env(FLOW_CORNER)]
set timing_modes [list $::env(FLOW_MODE)]
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set stem $reports/$::env(FLOW_STAGE)_${mode}_$corner
if {$::env(FLOW_PARASITICS) eq "extracted"} {
  extract_for_timing $platform_dir/IHP_rcx_patterns.rules
} elseif {$::env(FLOW_PARASITICS) eq "routed"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_clock_slack "$mode $corner setup" ${stem}_setup.rpt $corner max
report_clock_slack "$mode $corner hold" ${stem}_hold.rpt $corner min

# Paths that fail, and the transmit window at the pins
report_checks -path_delay max -slack_max 0 -group_path_count 20 -format end > ${stem}_paths.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 20 -format end >> ${stem}_paths.rpt
report_checks -path_delay min_max -group_path_count 3 >> ${stem}_paths.rpt
if {$mode eq "func"} {
  report_checks -to [get_ports {ltx_data* ltx_frame}] -path_delay min_max -format end -group_path_count 10 \
    >> ${stem}_paths.rpt
  report_checks -to [get_ports ltx_frame] -path_delay min_max -path_group ltx_clk >> ${stem}_paths.rpt
}

# Accumulator bank: the read select into the operand register, and the
# adder and write bus into the entries
if {$mode eq "func"} {
  set bank_out ${stem}_bank.rpt
  set operand [get_cells -quiet {u_correlator.u_accumulator_bank.operand_*}]
  set entries [get_cells -quiet {u_correlator.u_accumulator_bank.bank_*}]
  if {[llength $operand] == 0 || [llength $entries] == 0} {
    error "corner_report: no accumulator bank registers found"
  }
  report_checks -to $operand -path_delay max -group_path_count 5 -format end > $bank_out
  report_checks -to $entries -path_delay max -group_path_count 5 -format end >> $bank_out
  report_checks -to $operand -path_delay max >> $bank_out
  report_checks -to $entries -path_delay max >> $bank_out
  report_checks -to $entries -path_delay min -group_path_count 5 -format end >> $bank_out
}

# SRAM read paths from each macro, and hold into their input pins
if {$mode eq "func"} {
  set sram_out ${stem}_sram.rpt
  set macros [get_cells -quiet u_*.u_macro]
  if {[llength $macros] != 8} {
    error "corner_report: [llength $macros] SRAMs found, not 8"
  }
  set out [open $sram_out w]
  puts $out [format "%-18s %12s %12s" sram read_setup_ns input_hold_ns]
  foreach macro $macros {
    set name [get_full_name $macro]
    set read [lindex [find_timing_paths -from $macro -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $macro -path_delay min] 0]
    puts $out [format "%-18s %12.3f %12.3f" $name [sta::time_sta_ui [$read slack]] [sta::time_sta_ui [$hold slack]]]
  }
  close $out
  report_checks -from $macros -path_delay max >> $sram_out
}
