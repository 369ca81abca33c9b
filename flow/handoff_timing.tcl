# Hand-off constraints and timing figures of the routed block in one mode
# at one corner

source [file dirname [info script]]/routed.tcl
source [file dirname [info script]]/../checks/hold_causes.tcl

set mode $::env(FLOW_MODE)
set sdc [file normalize $::env(FLOW_MODE_SDC)]

# Noted constraints
# Each constraint and object query that the SDC itself issues is noted
# with its line and then run. The SDC is sourced rather than read, so that
# every call knows its line. A query that matches nothing stops the run.
namespace eval noted {
  variable calls {}
  variable queries {}
}
set constraint_commands {
  set_case_analysis create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_groups set_timing_derate set_driving_cell set_load set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set query_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks}

proc noted::line {frame} {
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc} {
    return [dict get $frame line]
  }
  return ""
}
foreach command $constraint_commands {
  rename ::$command ::noted::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set line [noted::line [info frame -1]]
    if {$line ne ""} {
      lappend noted::calls [list $line COMMAND $args]
    }
    uplevel 1 [list ::noted::real_COMMAND {*}$args]
  }]
}
foreach command $query_commands {
  rename ::$command ::noted::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::noted::real_COMMAND {*}$args]]
    if {[noted::line [info frame -1]] ne ""} {
      if {[llength $found] == 0 && "COMMAND" ni {all_inputs all_outputs}} {
        error "constraints: COMMAND $args matches nothing"
      }
      dict set noted::queries $found [list COMMAND $args]
    }
    return $found
  }]
}
uplevel #0 [list source $sdc]
foreach command [concat $constraint_commands $query_commands] {
  rename ::$command {}
  rename ::noted::real_$command ::$command
}

# Resolved constraints
# An object list is written as the query that made it, or else by name.
# A port budget counted from a reference register's clock pin gets that
# pin's arrival at this corner added (inputs) or taken off (outputs): the
# late arrival for input maximum and output minimum delays, the early one
# otherwise, as the timer takes them.
proc object_text {value} {
  if {[dict exists $noted::queries $value]} {
    lassign [dict get $noted::queries $value] command arguments
    set text $command
    foreach argument $arguments {
      append text " {[join $argument]}"
    }
    return "\[$text\]"
  }
  set kinds [lsort -unique [lmap object $value {regsub {^_[0-9a-f]+_p_} $object {}}]]
  set names [lmap object $value {get_full_name $object}]
  switch $kinds {
    Port {return "\[get_ports {[join $names]}\]"}
    Pin {return "\[get_pins {[join $names]}\]"}
    Clock {return "\[get_clocks {[join [lmap object $value {get_name $object}]]}\]"}
    Instance {return "\[get_cells {[join $names]}\]"}
    Net {return "\[get_nets {[join $names]}\]"}
  }
  error "constraints: no query writes $value"
}

proc is_objects {value} {
  return [expr {[llength $value] > 0 && [regexp {^(\s*_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net))+\s*$} $value]}]
}

set latencies {}
proc resolved {command arguments} {
  global latencies
  set reference ""
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set reference [lindex $arguments $at+1]
    set arguments [lreplace $arguments $at $at+1]
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    dict set latencies $clock [list $late $early [get_full_name $reference]]
    set side [expr {"-max" in $arguments ? "max" : ("-min" in $arguments ? "min" : "")}]
    if {$side eq ""} {
      error "constraints: $command with a reference pin and neither -max nor -min"
    }
    set shift [dict get {set_input_delay,max 1 set_input_delay,min 1 set_output_delay,max 1 set_output_delay,min 1} \
      $command,$side]
    set offset [dict get [list set_input_delay,max $late set_input_delay,min $early \
      set_output_delay,max [expr {-$early}] set_output_delay,min [expr {-$late}]] $command,$side]
  }
  set words [list $command]
  set delay_done 0
  foreach argument $arguments {
    if {[is_objects $argument]} {
      lappend words [object_text $argument]
    } elseif {$reference ne "" && !$delay_done && [string is double -strict $argument]} {
      lappend words [format %.4f [expr {$argument + $offset}]]
      set delay_done 1
    } elseif {[llength $argument] > 1} {
      lappend words "{[join $argument]}"
    } else {
      lappend words $argument
    }
  }
  return [join $words]
}

# Comments of the SDC, each with the command lines it stands above
set file [open $sdc]
set source_lines [split [read $file] \n]
close $file
set comment_of {}
set comment {}
set previous_blank 0
set in_comment 0
set number 0
foreach text $source_lines {
  incr number
  set trimmed [string trim $text]
  if {[string match #* $trimmed]} {
    if {!$in_comment} {
      set comment [list $previous_blank]
    }
    lappend comment $trimmed
    set in_comment 1
  } else {
    set in_comment 0
  }
  dict set comment_of $number $comment
  set previous_blank [expr {$trimmed eq ""}]
}

set body {}
set shown {}
set exceptions 0
foreach call $noted::calls {
  lassign $call line command arguments
  set comment [dict get $comment_of $line]
  if {$comment ne $shown && $comment ne "" && $comment ne [dict get $comment_of 1]} {
    if {[lindex $comment 0]} {
      append body \n
    }
    append body [join [lrange $comment 1 end] \n] \n
  }
  set shown $comment
  append body [resolved $command $arguments] \n
  if {$command in $exception_commands} {
    incr exceptions
  }
}

set out [open $::env(FLOW_OUT) w]
puts $out "# psync, grade $::env(FLOW_GRADE) (core_clk $::env(CORE_PERIOD) ns), $mode mode, routed block at the $corner corner"
puts $out "# Written from the routed database by the hand-off flow. Port budgets that the"
puts $out "# implementation counts from a clock's mean arrival at its registers carry that"
puts $out "# arrival at this corner as a number (ns, late and early, at the reference register):"
dict for {clock entry} $latencies {
  lassign $entry late early pin
  puts $out [format "#   %-8s %.4f %.4f  %s" $clock $late $early $pin]
}
puts -nonewline $out $body
close $out

# Figures
# Session counts for the check of the written SDC, the clock latencies,
# and the worst slacks that the hand-off notes and hold report quote
set figures [open $::env(FLOW_FIGURES) w]
proc figure {name value} {
  global figures mode corner
  puts $figures [join [list $mode $corner $name $value] \t]
}
figure clocks [llength [all_clocks]]
if {$mode eq "func"} {
  figure core_period [get_property [get_clocks core_clk] period]
  figure ctl_period [get_property [get_clocks ctl_clk] period]
}
figure exceptions $exceptions
write_sdc $::env(FLOW_OUT).session
set file [open $::env(FLOW_OUT).session]
figure written_exceptions [regexp -all -line {^set_(false_path|multicycle_path|max_delay|min_delay)\M} [read $file]]
close $file
file delete $::env(FLOW_OUT).session
dict for {clock entry} $latencies {
  figure latency_late_$clock [format %.4f [lindex $entry 0]]
  figure latency_early_$clock [format %.4f [lindex $entry 1]]
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  foreach path [lrange $paths 1 end] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [format %.4f $slack]
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
figure hold_sram [worst min -to $sram_pins]
figure hold_all [worst min]
figure setup_all [worst max]
if {$mode eq "func"} {
  foreach {from to} {core ctl ctl core} {
    figure setup_${from}_$to [worst max -from [get_clocks ${from}_clk] -to [get_clocks ${to}_clk]]
    figure hold_${from}_$to [worst min -from [get_clocks ${from}_clk] -to [get_clocks ${to}_clk]]
  }
  figure hold_link_inputs [worst min -from [get_ports {lrx_data* lrx_frame}]]
} else {
  figure hold_lockup [worst min -from [get_cells scan_lockup_*]]
}

# Hold cells by traced cause and by name, once
if {$mode eq "func" && $corner eq "slow"} {
  set cells [hold_cells]
  set classes [classify_hold_cells $cells]
  figure hold_cells [llength $cells]
  figure standard_cell_area [format %.4f [standard_cell_area]]
  foreach cause $hold_causes {
    figure hold_count_$cause [dict get $classes count $cause]
    figure hold_area_$cause [format %.4f [dict get $classes area $cause]]
  }
  foreach cause [concat $hold_causes none] {
    figure hold_named_count_$cause [dict get $classes named_count $cause]
    figure hold_named_area_$cause [format %.4f [dict get $classes named_area $cause]]
  }
  figure hold_traced [dict get $classes traced]
  figure hold_disagree [dict get $classes disagree]
  set number 0
  dict for {key entry} [dict get $classes paths] {
    figure hold_paths_[incr number] [join [list {*}$key [lindex $entry 0] [format %.4f [lindex $entry 1]]] |]
  }
  set number 0
  dict for {key entry} [dict get $classes differences] {
    figure hold_differs_[incr number] [join [list {*}$key [lindex $entry 0] [format %.4f [lindex $entry 1]]] |]
  }
}
close $figures
