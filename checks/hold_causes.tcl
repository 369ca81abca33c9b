# Hold cells of a layout by cause, for the own check and the hand-off report

source [file dirname [info script]]/spare_use.tcl

set hold_causes {shift crossing sram io functional}

# Hold cells are the repair's delay buffers. The flow names those of its
# hold repair hold_CAUSE_N after the worst path through each cell when it
# was inserted. Any other (holdN, from a later repair) has no cause in its
# name. A metal-only change repairs hold with spare buffers and inverter
# pairs, which keep their spare names and drive metal_hold_ nets, so they
# count as well, with no cause in the name. Every cell is given its cause
# by tracing its loads and fan-in, and the name is kept as a second
# classification.
proc hold_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold} [$inst getName]]} {
      lappend cells $inst
    }
  }
  dict for {inst use} [spare_uses] {
    if {$use eq "hold"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc named_cause {inst} {
  global hold_causes
  if {[regexp {^hold_([a-z]+)_[0-9]+$} [$inst getName] -> named] && $named in $hold_causes} {
    return $named
  }
  return none
}

# Buffers, delay cells and inverters, which the walks pass straight through
proc passes_through {master} {
  return [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]
}

proc single_output {inst} {
  foreach name {X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets held at 0 or 1 by the mode's case analysis carry no path. The walks
# stop at them, because scan_mode reaches the data logic through each reset
# synchronizer's output and would otherwise pass for an input port.
proc constant_net {net} {
  global constant_nets
  if {![dict exists $constant_nets $net]} {
    set constant 0
    foreach iterm [$net getITerms] {
      set constant [expr {[sta::pin_sim_logic_value [pin_of $iterm]] in {0 1}}]
      break
    }
    dict set constant_nets $net $constant
  }
  return [dict get $constant_nets $net]
}

# Loads reached through buffers and inverters: ports, SRAM pins, scan
# inputs and other register inputs
proc hold_loads {inst} {
  global lockup_cell
  set loads {}
  set nets [list [[single_output $inst] getNet]]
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
        lappend nets [[single_output $load] getNet]
      } else {
        lappend loads [list logic [$load getName]/$pin]
      }
    }
  }
  return $loads
}

# Clocks of the registers and SRAMs met by walking the logic from a net,
# back to its drivers or on to its loads, each with the clock pins met. An
# input port met on the way back comes as "port:NAME".
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}]
}

proc register_clocks {inst} {
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {CLK$|^GATE_N$} [[$iterm getMTerm] getName]]} {
      set pin [pin_of $iterm]
      foreach clock [get_property $pin clocks] {
        dict lappend clocks [get_name $clock] $pin
      }
    }
  }
  return $clocks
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
    if {[constant_net $net]} {
      continue
    }
    if {$direction eq "back"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $::clock_ports} {
          dict lappend clocks port:[$bterm getName] [get_ports [$bterm getName]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {[sequential $inst]} {
        dict for {clock pins} [register_clocks $inst] {
          dict lappend clocks $clock {*}$pins
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $clocks
}

# Whether the constraints time a hold path through the cell, from and to
# the objects given
proc hold_timed {through args} {
  return [expr {[llength [find_timing_paths -path_delay min -through $through {*}$args]] > 0}]
}

# Bus ports by their name without the bit
proc port_group {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

# Cause of one cell, with the paths that give it
proc traced_cause {inst} {
  set loads [hold_loads $inst]
  set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
  set through [pin_of [single_output $inst]]
  if {"port" in $kinds} {
    set ports [lsort -unique [lmap load $loads {
      if {[lindex $load 0] ne "port"} continue
      port_group [lindex $load 1]
    }]]
    return [list io "to [join $ports {, }]"]
  }
  if {"sram" in $kinds} {
    set macros [lsort -unique [lmap load $loads {
      if {[lindex $load 0] ne "sram"} continue
      file dirname [lindex $load 1]
    }]]
    return [list sram "to [join $macros {, }]"]
  }
  if {"scan" in $kinds} {
    return [list shift "to a scan input"]
  }

  set start [walk_clocks [[$inst findITerm A] getNet] back]
  set end [lsort [dict keys [walk_clocks [[single_output $inst] getNet] forward]]]

  # A cell that no hold check of func mode passes through pads shift paths
  # alone, where every register runs on scan_clk, if a register drives it.
  if {![hold_timed $through]} {
    set from [lsort [lsearch -all -inline -not -glob [dict keys $start] port:*]]
    if {[llength $from] == 0} {
      return [list functional "no hold path in func mode and no register behind it"]
    }
    return [list shift "in shift mode only, from [join $from {, }] to [join $end {, }] registers"]
  }

  set ports {}
  dict for {item objects} $start {
    if {[regexp {^port:(.*)$} $item -> port] && [hold_timed $through -from $objects]} {
      lappend ports [port_group $port]
    }
  }
  if {[llength $ports]} {
    return [list io "from [join [lsort -unique $ports] {, }]"]
  }

  # A pair of clocks counts as a crossing only where its hold is timed,
  # because the smp and lrx pairs are false paths for hold.
  set pairs {}
  set clocks {}
  dict for {from pins} $start {
    if {[string match port:* $from]} {
      continue
    }
    lappend clocks $from
    foreach to $end {
      if {$from ne $to && [hold_timed $through -from [lsort -unique $pins] -to [get_clocks $to]]} {
        lappend pairs "$from to $to"
      }
    }
  }
  if {[llength $pairs]} {
    return [list crossing [join [lsort $pairs] {, }]]
  }
  return [list functional "within [join [lsort -unique [concat $clocks $end]] {, }]"]
}

# Count and area of the hold cells by traced cause and by name, once the
# constraints of func mode are read, with the paths of every cell whose
# name says another cause or none, and the cause of each spare
proc classify_hold_cells {cells} {
  global dbu hold_causes clock_ports constant_nets
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set constant_nets {}
  set result [dict create traced 0 disagree 0 differences {} paths {} spares {}]
  foreach cause $hold_causes {
    dict set result count $cause 0
    dict set result area $cause 0.0
  }
  foreach cause [concat $hold_causes none] {
    dict set result named_count $cause 0
    dict set result named_area $cause 0.0
  }
  foreach inst $cells {
    if {[$inst findITerm A] eq "NULL" || [single_output $inst] eq "NULL"} {
      error "[$inst getName] is no buffer, so its loads and fan-in cannot be traced"
    }
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [traced_cause $inst] cause paths
    set named [named_cause $inst]
    dict set result count $cause [expr {[dict get $result count $cause] + 1}]
    dict set result area $cause [expr {[dict get $result area $cause] + $cell_area}]
    dict set result named_count $named [expr {[dict get $result named_count $named] + 1}]
    dict set result named_area $named [expr {[dict get $result named_area $named] + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
      dict set result spares [$inst getName] [list $cause $paths $cell_area]
    }
    if {$named eq "none"} {
      dict incr result traced
    } elseif {$named ne $cause} {
      dict incr result disagree
    }
    foreach {table key} [list paths [list $cause $paths] differences [list $named $cause $paths]] {
      if {$table eq "differences" && $named eq $cause} {
        continue
      }
      lassign {0 0.0} group_cells group_area
      if {[dict exists $result $table $key]} {
        lassign [dict get $result $table $key] group_cells group_area
      }
      dict set result $table $key [list [incr group_cells] [expr {$group_area + $cell_area}]]
    }
  }
  return $result
}

# Area of the hold cells alone, which needs no tracing
proc hold_cell_area {cells} {
  global dbu
  set total 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set total [expr {$total + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $total
}

# Standard-cell area without fill, decaps and the unused spare cells,
# which the hold shares are given against, so that the spares don't
# dilute them. A spare in use serves a path and counts like any cell.
proc standard_cell_area {} {
  global block
  set uses [spare_uses]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]
        || ([dict exists $uses $inst] && [dict get $uses $inst] eq "unused")} {
      continue
    }
    set total [expr {$total + [cell_area $inst]}]
  }
  return $total
}

# Area and count of the spare cells of one use
proc spare_cell_area {{use unused}} {
  set total 0.0
  set count 0
  dict for {inst inst_use} [spare_uses] {
    if {$inst_use eq $use} {
      set total [expr {$total + [cell_area $inst]}]
      incr count
    }
  }
  return [list $total $count]
}
