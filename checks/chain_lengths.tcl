# Scan chain lengths, traced through the layout's nets

source [file dirname [info script]]/layout.tcl

set chains 8
set balance_limit 0.05

# Scan connections may pass through buffers and hold cells, so each step
# follows buffer-like cells until it meets the next scan input.
proc passes_through {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

proc next_scan_inputs {start_net chain} {
  global lockup_cell
  set found {}
  set nets [list $start_net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq $lockup_cell && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[passes_through $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set lengths {}
set traced 0
set broken 0
set spares_on_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL scan chain $chain: no scan_in\[$chain\] net"
    set broken 1
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set ended 0
  while {!$ended} {
    set next [next_scan_inputs $net $chain]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set ended 1
      }
      flop {
        incr flops
        if {[string match spare_* [$object getName]]} {
          lappend spares_on_chains [$object getName]
        }
        set net [[$object findITerm Q] getNet]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$flops > 100000} {
      break
    }
  }
  if {!$ended} {
    puts "FAIL scan chain $chain: trace stops after $flops flops, at a net with [llength $next] scan inputs"
    set broken 1
    continue
  }
  puts "scan chain $chain: $flops flops, $latches lockup latches"
  lappend lengths $flops
  incr traced $flops
}

# Spare flops stand off the chains and out of the count.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {[llength $spares_on_chains]} {
  puts "FAIL psync-own-chain-balance: [llength $spares_on_chains] spare flops on the chains, such as [lindex $spares_on_chains 0]"
  exit 1
}

if {$broken || [llength $lengths] != $chains} {
  puts "FAIL psync-own-chain-balance: [llength $lengths] of $chains chains traced"
  exit 1
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
set line [format "psync-own-chain-balance: %d chains of %d to %d flops, %.2f%% apart (limit %.0f%%), %d of %d scan flops" \
  $chains $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}] $traced $scan_flops]
append line ", $spare_flops spare flops off the chains"
if {$spread > $balance_limit || $traced != $scan_flops} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
