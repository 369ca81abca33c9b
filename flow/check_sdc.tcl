# Reads a hand-off SDC back in a fresh session, with the hand-off netlist
# and the kit's Liberty alone

source [file dirname [info script]]/settings.tcl

set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
if {![string is double -strict $::env(CHECK_PERIOD)]} {
  error "check_sdc: CHECK_PERIOD is '$::env(CHECK_PERIOD)', not a core period"
}
set name [file tail $sdc]
set failures 0
set report [open $::env(CHECK_REPORT) w]
proc verdict {status message} {
  global report failures name
  puts $report "$status $name: $message"
  puts "$status $name: $message"
  if {$status eq "FAIL"} {
    incr failures
  }
}

# The file must stand alone, so it may source nothing, read no
# environment and name nothing of the sign-off installation.
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
  {(^|[\s;\[])source\s} "sources a file"
  {\$(::)?env\(|\[\s*info\s+exists\s+::env} "reads the environment"
  {/opt/signoff} "names the sign-off installation"
} {
  set found [regexp -all -line -inline -- "^.*(?:$pattern).*\$" $text]
  if {[llength $found]} {
    verdict FAIL "$what: [string trim [lindex $found 0]]"
  }
}

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# A query that matches nothing fails the file, warned or not. The wrapper
# calls through eval because the timer's warnings read the caller's command
# as a list.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [eval [linsert $args 0 ::checked_QUERY]]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::checked_$query ::$query
}

if {$read_error} {
  verdict FAIL "does not read: $message"
}
set warnings [regexp -all -line -inline {^.*(Warning|Error|WARNING|ERROR).*$} $messages]
if {[llength $warnings]} {
  verdict FAIL "[llength $warnings] warnings, the first: [lindex $warnings 0]"
}
if {[llength $unmatched]} {
  verdict FAIL "[llength $unmatched] queries match nothing, the first: [lindex $unmatched 0]"
}

# Clocks and exceptions against the implementation SDC's session
set expected {}
set file [open $::env(CHECK_FIGURES)]
foreach line [split [read $file] \n] {
  if {[llength [split $line \t]] == 4} {
    lassign [split $line \t] mode figure_corner figure value
    dict set expected $figure $value
  }
}
close $file
set clocks [llength [all_clocks]]
set written $::env(CHECK_REPORT).sdc
write_sdc $written
set file [open $written]
set exceptions [regexp -all -line {^set_(false_path|multicycle_path|max_delay|min_delay)\M} [read $file]]
close $file
foreach {figure found} [list clocks $clocks written_exceptions $exceptions] {
  set wanted [dict get $expected $figure]
  if {$found != $wanted} {
    verdict FAIL "$found [string map {written_ {}} $figure] where the implementation's session has $wanted"
  }
}

# core_clk at the period of the grade that the file is for
set core_clocks [get_clocks -quiet core_clk]
set period_text ""
if {[llength $core_clocks]} {
  set period [expr {double([get_property $core_clocks period])}]
  if {abs($period - $::env(CHECK_PERIOD)) > 1e-6} {
    verdict FAIL "core_clk has a period of $period ns where its grade has $::env(CHECK_PERIOD) ns"
  }
  set period_text ", core_clk at $period ns"
}

if {$failures == 0} {
  verdict PASS "reads alone with $clocks clocks and $exceptions exceptions, as the implementation's session$period_text,\
    no warning"
}
close $report
exit [expr {$failures > 0}]
