# Area added for hold, by cause, against the standard-cell area

source [file dirname [info script]]/layout.tcl

set area_limit 0.08
set causes {shift crossing sram io functional}

# Hold cells are the repair's delay buffers. The flow names those of its
# hold repair hold_CAUSE_N. Any other (holdN, from a later repair) is
# given a cause by tracing its loads and its fan-in.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold} [$inst getName]]} {
    lappend hold_cells $inst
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

proc passes_through {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# Loads reached through buffers: ports, SRAM pins, scan inputs and other
# register inputs
proc hold_loads {inst} {
  global lockup_cell
  set loads {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend loads [list sram [$load getName]/$pin]
      } elseif {$pin eq "SCD" || ([$master getName] eq $lockup_cell && $pin eq "D")} {
        lappend loads [list scan [$load getName]/$pin]
      } elseif {[passes_through [$master getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend loads [list logic [$load getName]/$pin]
      }
    }
  }
  return $loads
}

# Clocks of the registers and SRAMs met by walking the logic from a net,
# back to its drivers or on to its loads. A port met on the way back
# comes as "port".
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}]
}

proc register_clocks {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {CLK$|^GATE_N$} [[$iterm getMTerm] getName]]} {
      foreach clock [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks] {
        lappend names [get_name $clock]
      }
    }
  }
  return $names
}

proc walk_clocks {net direction} {
  set clocks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [dict size $seen] < 5000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$direction eq "back"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $::clock_ports} {
          lappend clocks port
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {[sequential $inst]} {
        lappend clocks {*}[register_clocks $inst]
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

proc traced_cause {inst} {
  set kinds [lsort -unique [lmap load [hold_loads $inst] {lindex $load 0}]]
  if {"port" in $kinds} {
    return io
  }
  if {"sram" in $kinds} {
    return sram
  }
  if {"scan" in $kinds} {
    return shift
  }
  set start_clocks [walk_clocks [[$inst findITerm A] getNet] back]
  if {"port" in $start_clocks} {
    return io
  }
  set end_clocks [walk_clocks [[$inst findITerm X] getNet] forward]
  if {[llength $start_clocks] && [llength $end_clocks] && $start_clocks ne $end_clocks} {
    return crossing
  }
  return functional
}

load_timing
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set area {}
set count {}
foreach cause $causes {
  dict set area $cause 0.0
  dict set count $cause 0
}
set traced 0
set disagree 0
set differences {}
# Named cells are traced too, as a cross-check of the flow's naming, while
# their number stays small enough for the walk.
set cross_check [expr {[llength $hold_cells] <= 2000}]
foreach inst $hold_cells {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^hold_([a-z]+)_[0-9]+$} [$inst getName] -> named] && $named in $causes} {
    set cause $named
    if {$cross_check && $named ne [set traced_as [traced_cause $inst]]} {
      incr disagree
      dict incr differences "$named traced as $traced_as"
    }
  } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
    set cause [traced_cause $inst]
    incr traced
  } else {
    check_error "psync-own-hold-area: [$inst getName] is no buffer and has no cause in its name"
  }
  dict incr count $cause
  dict set area $cause [expr {[dict get $area $cause] + $cell_area}]
}

# Standard-cell area, without fill and decap cells
set cell_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set cell_total [expr {$cell_total + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-11s %6s %10s %9s" cause cells area_um2 share_pct]
set hold_total 0.0
foreach cause $causes {
  set share [expr {100 * [dict get $area $cause] / $cell_total}]
  puts $report [format "%-11s %6d %10.1f %9.3f" $cause [dict get $count $cause] [dict get $area $cause] $share]
  set hold_total [expr {$hold_total + [dict get $area $cause]}]
}
set share [expr {$hold_total / $cell_total}]
puts $report [format "%-11s %6d %10.1f %9.3f" total [llength $hold_cells] $hold_total [expr {100 * $share}]]
puts $report [format "standard cells without fill %.0f um2" $cell_total]
puts $report "cells traced for want of a name: $traced"
if {$cross_check} {
  puts $report "cells named by the flow whose traced cause differs: $disagree"
} else {
  puts $report "names not cross-checked, [llength $hold_cells] cells are too many to trace"
}
dict for {difference cells} $differences {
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
