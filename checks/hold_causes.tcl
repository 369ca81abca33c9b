# Hold cells of a layout by cause, for the own check and the hand-off report

set hold_causes {shift crossing sram io functional}

# Hold cells are the repair's delay buffers. The flow names those of its
# hold repair hold_CAUSE_N. Any other (holdN, from a later repair) is
# given a cause by tracing its loads and its fan-in.
proc hold_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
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

# Count and area of the hold cells by cause, once the constraints are
# read. Named cells are traced too, as a cross-check of the flow's naming,
# while their number stays small enough for the walk.
proc classify_hold_cells {cells} {
  global block dbu hold_causes clock_ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set result [dict create traced 0 disagree 0 differences {} cross_check [expr {[llength $cells] <= 2000}]]
  foreach cause $hold_causes {
    dict set result count $cause 0
    dict set result area $cause 0.0
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^hold_([a-z]+)_[0-9]+$} [$inst getName] -> named] && $named in $hold_causes} {
      set cause $named
      if {[dict get $result cross_check] && $named ne [set traced_as [traced_cause $inst]]} {
        dict incr result disagree
        dict set result differences "$named traced as $traced_as" \
          [expr {[dict exists $result differences "$named traced as $traced_as"]
                 ? [dict get $result differences "$named traced as $traced_as"] + 1 : 1}]
      }
    } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
      set cause [traced_cause $inst]
      dict incr result traced
    } else {
      error "[$inst getName] is no buffer and has no cause in its name"
    }
    dict set result count $cause [expr {[dict get $result count $cause] + 1}]
    dict set result area $cause [expr {[dict get $result area $cause] + $cell_area}]
  }
  return $result
}

# Standard-cell area, without fill and decap cells
proc standard_cell_area {} {
  global block dbu
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      continue
    }
    set total [expr {$total + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $total
}
