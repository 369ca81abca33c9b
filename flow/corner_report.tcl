# Timing of a checkpoint in one mode at one corner, each in a session of
# its own, because with several corners loaded the generated ltx_clk takes
# the slow corner's latency at the others.

set timing_corners [list $::env(FLOW_CORNER)]
set timing_modes [list $::env(FLOW_MODE)]
# Checkpoints before the clock tree (stages 2 to 7) are timed on ideal clocks.
set clock_tree_built [expr {[scan $::env(FLOW_STAGE) %d] >= 8}]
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

# Endpoints within 0.3 ns of failing, counted by unit, then the paths from
# wgt_ready and into the clock-gate enables, which see an earlier clock
# than the registers they gate
if {$mode eq "func"} {
  set near_out [open ${stem}_near.rpt w]
  set units [dict create]
  puts $near_out [format "%8s  %-10s %-60s %s" slack_ns clock endpoint startpoint]
  foreach path [find_timing_paths -path_delay max -slack_max 0.3 -group_path_count 100000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    puts $near_out [format "%8.3f  %-10s %-60s %s" $slack $clock $endpoint $startpoint]
    set unit {}
    foreach part [split [lindex [split $endpoint /] 0] .] {
      if {![string match u_* $part]} {
        break
      }
      lappend unit $part
    }
    set unit [expr {[llength $unit] ? [join $unit .] : "top"}]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $slack]
    }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
  }
  puts $near_out ""
  puts $near_out [format "%-40s %9s %10s" unit endpoints worst_ns]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst
    puts $near_out [format "%-40s %9d %10.3f" $unit $count $worst]
  }
  close $near_out

  report_checks -from [get_ports wgt_ready] -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    >> ${stem}_near.rpt
  report_checks -from [get_ports wgt_ready] -path_delay max >> ${stem}_near.rpt
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "name == GATE"]
  if {[llength $gate_enables] == 0} {
    error "corner_report: no clock-gate enables found"
  }
  report_checks -to $gate_enables -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    >> ${stem}_near.rpt
  report_checks -to $gate_enables -path_delay max >> ${stem}_near.rpt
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
