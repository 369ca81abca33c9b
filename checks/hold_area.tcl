# Area added for hold, by cause, against the standard-cell area without
# the unused spare cells, whose own area the report states

source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/hold_causes.tcl

set area_limit 0.08

foreach step {spare_uses hold_cells} {
  if {[catch {$step} $step]} {
    check_error "psync-own-hold-area: [set $step]"
  }
}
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

# Total against the limit
set cell_total [standard_cell_area]
set hold_total [hold_cell_area $hold_cells]
set share [expr {$hold_total / $cell_total}]
lassign [spare_cell_area hold] spare_hold_total spare_hold_count
set spare_note ""
if {$spare_hold_count} {
  set spare_note [format " with %d %s of %.1f um2" $spare_hold_count \
    [expr {$spare_hold_count == 1 ? "spare" : "spares"}] $spare_hold_total]
}
set line [format "psync-own-hold-area: %.1f um2 in %d cells%s, %.2f%% of %.0f um2 of standard cells (limit %.0f%%)" \
  $hold_total [llength $hold_cells] $spare_note [expr {100 * $share}] $cell_total [expr {100 * $area_limit}]]

set report [open $::env(CHECK_REPORT) w]
proc show {text} {
  puts $::report $text
}
lassign [spare_cell_area unused] spare_total spare_count
show [format "standard cells %.0f um2 without fill, decaps and the %d unused spare cells of %.0f um2" \
  $cell_total $spare_count $spare_total]

# Spares in use
# Those on metal_hold_ nets are hold cells above. The rest are the
# change's logic, which the standard cells include.
lassign [spare_cell_area logic] spare_logic_total spare_logic_count
show [format "spare cells in use: %d for hold of %.1f um2, %d for logic of %.1f um2" \
  $spare_hold_count $spare_hold_total $spare_logic_count $spare_logic_total]
dict for {inst use} $spare_uses {
  if {$use eq "logic"} {
    show [format "  logic %-24s %-20s %8.1f" [$inst getName] [[$inst getMaster] getName] [cell_area $inst]]
  }
}

# An area over the limit fails whatever the causes, so the cells are not
# traced then.
if {$share > $area_limit} {
  show [format "%-11s %6d %10.1f %9.3f" total [llength $hold_cells] $hold_total [expr {100 * $share}]]
  show [format "standard cells without fill %.0f um2" $cell_total]
  show "cells not traced, the area is over the limit"
  close $report
  puts "FAIL $line"
  exit 1
}

# Split by traced cause and by name
load_timing
if {[catch {classify_hold_cells $hold_cells} classes]} {
  close $report
  check_error "psync-own-hold-area: $classes"
}
show [format "%-11s %6s %10s %9s %6s %10s" cause cells area_um2 share_pct named named_um2]
foreach cause [concat $hold_causes none] {
  set named [format "%6d %10.1f" [dict get $classes named_count $cause] [dict get $classes named_area $cause]]
  if {$cause eq "none"} {
    show [format "%-11s %6s %10s %9s %s" $cause "" "" "" $named]
  } else {
    set area [dict get $classes area $cause]
    show [format "%-11s %6d %10.1f %9.3f %s" $cause [dict get $classes count $cause] $area [expr {100 * $area / $cell_total}] $named]
  }
}
show [format "%-11s %6d %10.1f %9.3f %6d %10.1f" total [llength $hold_cells] $hold_total [expr {100 * $share}] \
  [llength $hold_cells] $hold_total]
show [format "standard cells without fill %.0f um2" $cell_total]
show "cause is traced from each cell's loads and fan-in, named is the repair's name"
show "cells without a cause in their name: [dict get $classes traced]"
show "named cells whose traced cause differs: [dict get $classes disagree]"

show "\npaths served, by traced cause"
set groups {}
dict for {key entry} [dict get $classes paths] {
  lassign $key cause paths
  lappend groups [list [lsearch $hold_causes $cause] $cause $paths {*}$entry]
}
foreach group [lsort -integer -index 0 [lsort -integer -decreasing -index 3 $groups]] {
  lassign $group order cause paths cells area
  show [format "  %-11s %6d %10.1f  %s" $cause $cells $area $paths]
}
if {$spare_hold_count} {
  show "\nspares used for hold, by traced cause"
  dict for {name entry} [dict get $classes spares] {
    lassign $entry cause paths area
    show [format "  %-24s %-11s %10.1f  %s" $name $cause $area $paths]
  }
}
show "\nname and traced cause differ"
dict for {key entry} [dict get $classes differences] {
  lassign $key named cause paths
  show [format "  %-11s %-11s %6d %10.1f  %s" $named $cause {*}$entry $paths]
}
if {[dict size [dict get $classes differences]] == 0} {
  show "  none"
}
close $report
set file [open $::env(CHECK_REPORT)]
puts -nonewline [read $file]
close $file

puts "PASS $line"
