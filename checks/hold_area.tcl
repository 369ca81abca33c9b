# Area added for hold, by cause, against the standard-cell area

source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/hold_causes.tcl

set area_limit 0.08
set causes $hold_causes

set hold_cells [hold_cells]
if {[llength $hold_cells] == 0} {
  set repaired 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set repaired 1
      break
    }
  }
  if {!$repaired} {
    check_error "psync-own-hold-area: $::env(CHECK_DEF) has no clock tree and no hold repair yet"
  }
}

load_timing
if {[catch {classify_hold_cells $hold_cells} classes]} {
  check_error "psync-own-hold-area: $classes"
}
set cell_total [standard_cell_area]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-11s %6s %10s %9s" cause cells area_um2 share_pct]
set hold_total 0.0
foreach cause $causes {
  set area [dict get $classes area $cause]
  puts $report [format "%-11s %6d %10.1f %9.3f" $cause [dict get $classes count $cause] $area [expr {100 * $area / $cell_total}]]
  set hold_total [expr {$hold_total + $area}]
}
set share [expr {$hold_total / $cell_total}]
puts $report [format "%-11s %6d %10.1f %9.3f" total [llength $hold_cells] $hold_total [expr {100 * $share}]]
puts $report [format "standard cells without fill %.0f um2" $cell_total]
puts $report "cells traced for want of a name: [dict get $classes traced]"
if {[dict get $classes cross_check]} {
  puts $report "cells named by the flow whose traced cause differs: [dict get $classes disagree]"
} else {
  puts $report "names not cross-checked, [llength $hold_cells] cells are too many to trace"
}
dict for {difference cells} [dict get $classes differences] {
  puts $report "  $difference: $cells"
}
close $report
set file [open $::env(CHECK_REPORT)]
puts -nonewline [read $file]
close $file

set line [format "psync-own-hold-area: %.1f um2 in %d cells, %.2f%% of %.0f um2 of standard cells (limit %.0f%%)" \
  $hold_total [llength $hold_cells] [expr {100 * $share}] $cell_total [expr {100 * $area_limit}]]
if {$share > $area_limit} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
