# Late stages: tree walks, latencies, hold cells and stage summaries

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no cell drives [$net getName]"
}

proc domain_of_net {roots net} {
  dict for {domain root} $roots {
    if {$root eq $net} {
      return $domain
    }
  }
  error "[$net getName] is no domain root"
}

# Nets of a tree and the pins that drive them, from the root through the
# tree's buffers, not behind gates or cells that may not be touched
proc tree_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [driver_of $net]
    lappend taps [list $net [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]
          || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $taps
}

# Latency of a clock's rising edge at a pin in a scene, midway between
# early and late
proc pin_latency {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising $clock arrival at $pin ([get_full_name $pin])"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of a clock's registers and latches, without macros and
# clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[regexp {lgcp|^RM_} [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_latency {pins scene clock} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $pin $scene $clock]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Insertion and skew of each domain's registers at every corner of func
# mode, the lead of its SRAM clock pins, and the tree's size
proc report_clock_trees {stage file domains} {
  global block
  set out [open $file w]
  puts $out [format "%-6s %-6s %6s %10s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns skew_ns sram_lead_ns]
  foreach domain $domains {
    set clock ${domain}_clk
    set pins [register_clock_pins $clock]
    set srams {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_*.u_macro]] {
      if {[get_property $pin direction] eq "input" && [regexp {_CLK$} [get_full_name $pin]]
          && ![string match *BIST* [get_full_name $pin]]} {
        lappend srams $pin
      }
    }
    foreach scene {slow typ fast} {
      set latencies [lmap pin $pins {pin_latency $pin $scene $clock}]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set leads {}
      foreach pin $srams {
        if {![catch {pin_latency $pin $scene $clock} latency]} {
          lappend leads [format %.3f [expr {$mean - $latency}]]
        }
      }
      set line [format "%-6s %-6s %6d %10.3f %10.3f %10.3f %10.3f %s" $domain $scene [llength $pins] $low $mean \
        $high [expr {$high - $low}] [join $leads ,]]
      puts $out $line
      puts "$stage: $line"
    }
  }
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
      incr buffers
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts $out [format "tree cells %d, %.0f um2" $buffers $area]
  close $out
}

# Hold cells by the endpoint that they pad: shift (scan paths in shift
# mode), sram (SRAM input pins), io (ports), crossing (paths between two
# clocks) and functional (paths within one clock in func mode)
proc hold_cause {inst} {
  set out [$inst findITerm X]
  if {$out eq "NULL"} {
    return functional
  }
  set worst ""
  foreach {mode scenes} {func {slow typ fast} shift {shift_slow shift_typ shift_fast}} {
    set paths [find_timing_paths -through [get_pins [$inst getName]/X] -path_delay min -scenes $scenes]
    if {[llength $paths] && ($worst eq "" || [[lindex $paths 0] slack] < [lindex $worst 0])} {
      set worst [list [[lindex $paths 0] slack] $mode [lindex $paths 0]]
    }
  }
  if {$worst eq ""} {
    return functional
  }
  lassign $worst slack mode path
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {![get_property $end is_port] && [string match "RM_*" [get_property [$end instance] ref_name]]} {
    return sram
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return io
  }
  if {$mode eq "shift"} {
    return shift
  }
  if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
    return crossing
  }
  return functional
}

proc name_hold_cells {cells file} {
  global block
  set out [open $file w]
  set area {}
  set count {}
  foreach cause {shift crossing sram io functional} {
    dict set area $cause 0.0
    dict set count $cause 0
  }
  foreach inst $cells {
    set cause [hold_cause $inst]
    set master [$inst getMaster]
    dict incr count $cause
    dict set area $cause [expr {[dict get $area $cause] + [$master getWidth] * [$master getHeight] / 1e6}]
    set number [dict get $count $cause]
    while {[$block findInst hold_${cause}_$number] ne "NULL"} {
      incr number
    }
    $inst rename hold_${cause}_$number
  }
  puts $out [format "%-11s %6s %10s" cause cells area_um2]
  foreach cause [dict keys $count] {
    puts $out [format "%-11s %6d %10.1f" $cause [dict get $count $cause] [dict get $area $cause]]
    puts "hold cells: $cause [dict get $count $cause], [format %.1f [dict get $area $cause]] um2"
  }
  close $out
}

# Every hold cell of the design by cause, with its share of the standard
# cell area
proc report_hold_cells {stage file} {
  global block
  set area {}
  set count {}
  foreach cause {shift crossing sram io functional} {
    dict set area $cause 0.0
    dict set count $cause 0
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^hold_([a-z]+)_\d+$} [$inst getName] -> cause] && [dict exists $count $cause]} {
      dict incr count $cause
      dict set area $cause [expr {[dict get $area $cause] + $size}]
    }
  }
  set out [open $file w]
  puts $out [format "%-11s %6s %10s %8s" cause cells area_um2 share_pct]
  foreach cause [dict keys $count] {
    set line [format "%-11s %6d %10.1f %8.3f" $cause [dict get $count $cause] [dict get $area $cause] \
      [expr {100 * [dict get $area $cause] / $cell_area}]]
    puts $out $line
    puts "$stage: $line"
  }
  set total [tcl::mathop::+ {*}[dict values $area]]
  set line [format "%-11s %6d %10.1f %8.3f" total [tcl::mathop::+ {*}[dict values $count]] $total \
    [expr {100 * $total / $cell_area}]]
  puts $out $line
  puts $out [format "standard cells without fill %.0f um2" $cell_area]
  puts "$stage: $line"
  close $out
}

# Area of a stage's layout, and the figures that the stage adds
proc report_stage {stage file facts} {
  global block dbu
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      set cell_area [expr {$cell_area + $size}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set out [open $file w]
  puts $out [format "standard cells %d, %.0f um2 without fill" $cells $cell_area]
  puts $out [format "macros %.0f um2" $macro_area]
  puts $out [format "utilization of the core %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict for {name value} $facts {
    puts $out "$name $value"
  }
  close $out
  puts "$stage: [format {%d cells, %.0f um2}  $cells $cell_area]"
}
