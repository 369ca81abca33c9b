# Clock skew and insertion of each functional domain, at one corner. The
# figures count every end sink (registers, latches and SRAM clock pins).
# A clock gate's clock pin is a node of the tree whose output clocks such
# sinks, so it is shown and not counted.

source [file dirname [info script]]/layout.tcl

set skew_limit 0.6
set insertion_limit 2.7
set unbuffered_limit 32

# Trees
# A domain whose root reaches registers with no buffer between, or drives
# more pins than a cluster could, has no clock tree yet.
proc tree_size {root} {
  set buffers 0
  set widest 0
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $buffers $widest]
}

set failed 0
set roots {}
foreach domain $clock_domains {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    check_error "clock tree $domain $corner: no root mux u_${domain}_clock_mux.u_mux"
  }
  lassign [tree_size [[$mux findITerm X] getNet]] buffers widest
  if {$buffers == 0 || $widest > $unbuffered_limit} {
    puts "FAIL psync-own-clock-skew: $domain $corner: no clock tree ($buffers buffers, a net with $widest loads)"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

set parasitics [load_timing]
puts "clock trees at $corner, func mode, $parasitics, no derates"

# Latencies are taken without the OCV derates, so that they give the tree
# itself. Every edge that clocks a sink is a rising one at its pin.
unset_timing_derate

proc sink_kind {pin} {
  set cell [get_property [$pin instance] ref_name]
  if {[string match RM_* $cell]} {
    return sram
  } elseif {[string match *lgcp* $cell]} {
    return gate
  } elseif {[regexp {^sg13g2_dl} $cell]} {
    return latch
  }
  return register
}

proc clocked_by {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins [$inst getName]/CLK]
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-6s %-6s %-9s %6s %8s %8s" domain corner sinks count min_ns max_ns]
foreach domain $clock_domains {
  set clock ${domain}_clk
  set sinks {}
  foreach pin [concat [all_registers -clock $clock -clock_pins] $gate_pins] {
    if {![clocked_by $pin $clock]} {
      continue
    }
    if {[dict exists $sinks [get_full_name $pin]]} {
      continue
    }
    dict set sinks [get_full_name $pin] [list [sink_kind $pin] [get_property $pin arrival_max_rise]]
  }
  if {[dict size $sinks] == 0} {
    puts "FAIL psync-own-clock-skew: $domain $corner: no sinks of $clock"
    set failed 1
    continue
  }
  set low ""
  set high ""
  foreach kind {register latch gate sram} {
    set latencies {}
    dict for {name entry} $sinks {
      lassign $entry found latency
      if {$found eq $kind && $latency ne ""} {
        lappend latencies $latency
      }
    }
    if {[llength $latencies] == 0} {
      puts $report [format "%-6s %-6s %-9s %6d %8s %8s" $domain $corner $kind 0 - -]
      continue
    }
    set kind_low [tcl::mathfunc::min {*}$latencies]
    set kind_high [tcl::mathfunc::max {*}$latencies]
    puts $report [format "%-6s %-6s %-9s %6d %8.3f %8.3f" $domain $corner $kind [llength $latencies] $kind_low $kind_high]
    if {$kind eq "gate"} {
      continue
    }
    set low [expr {$low eq "" ? $kind_low : min($low, $kind_low)}]
    set high [expr {$high eq "" ? $kind_high : max($high, $kind_high)}]
    dict set counts $kind [llength $latencies]
  }
  set unclocked [llength [lmap {name entry} $sinks {expr {[lindex $entry 1] eq "" ? $name : [continue]}}]]
  set kinds [join [lmap {kind label} {register registers latch latches gate "clock gates" sram "SRAM clock pins"} {
    expr {[dict exists $counts $kind] ? "[dict get $counts $kind] $label" : [continue]}}] ", "]
  unset counts
  if {$unclocked} {
    puts "FAIL psync-own-clock-skew: $domain $corner: $unclocked sinks without an arrival"
    set failed 1
    continue
  }
  set skew [expr {$high - $low}]
  set line [format "psync-own-clock-skew: %s %s %.3f ns (limit %.1f) over %s, clock gates not counted" $domain $corner $skew \
    $skew_limit $kinds]
  if {$skew > $skew_limit} {
    puts "FAIL $line"
    set failed 1
  } else {
    puts "PASS $line"
  }
  set line [format "psync-own-clock-insertion: %s %s %.3f ns (limit %.1f), earliest sink %.3f ns" $domain $corner \
    $high $insertion_limit $low]
  if {$high >= $insertion_limit} {
    puts "FAIL $line"
    set failed 1
  } else {
    puts "PASS $line"
  }
}
close $report

# Every SRAM clock pin and clock gate must be a sink of some domain, so
# that none drops out of the figures above unseen.
set domain_clocks [lmap domain $clock_domains {expr {"${domain}_clk"}}]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set names {A_CLK B_CLK}
  } elseif {[string match *lgcp* [$master getName]]} {
    set names CLK
  } else {
    continue
  }
  foreach name $names {
    if {[$inst findITerm $name] eq "NULL"} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/$name] clocks] {get_name $clock}]
    if {[llength [lmap clock $clocks {expr {$clock in $domain_clocks ? $clock : [continue]}}]] == 0} {
      lappend unclocked [$inst getName]/$name
    }
  }
}
if {[llength $unclocked]} {
  puts "FAIL psync-own-clock-skew: $corner: [llength $unclocked] clock pins on no functional clock: [lrange $unclocked 0 4]"
  set failed 1
}
exit $failed
