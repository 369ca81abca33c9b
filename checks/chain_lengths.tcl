# Scan chain lengths, traced through the layout's nets

source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/spare_use.tcl

set chains 8
set balance_limit 0.05

# Scan connections may pass through buffers, hold cells and inverters,
# since the repairs after stitching may split a shared Q net with an
# inverter pair. So each step follows those cells, counting inversions,
# until it meets the next scan input, which must be reached uninverted.
proc passes_through {master} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} $master]
}

proc next_scan_inputs {start_net chain} {
  global lockup_cell inverted_inputs
  set found {}
  set nets [list [list $start_net 0]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net,$inverted]} {
      continue
    }
    dict set seen $net,$inverted 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        if {$inverted} {
          lappend inverted_inputs [$bterm getName]
        }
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
      if {$pin eq "SCD" || ($master eq $lockup_cell && $pin eq "D")} {
        if {$inverted} {
          lappend inverted_inputs [$inst getName]/$pin
        }
        lappend found [list [expr {$pin eq "SCD" ? "flop" : "latch"}] $inst]
      } elseif {[passes_through $master]} {
        set out [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [list [$out getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
        }
      }
    }
  }
  return $found
}

set inverted_inputs {}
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

# Spare flops stand off the chains and out of the count. Those that a
# metal-only change uses are functional flops and are listed by name.
set scan_flops 0
set spare_flops 0
set used_spares {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr scan_flops
  } elseif {[catch {spare_connections $inst} connections]} {
    check_error "psync-own-chain-balance: $connections"
  } elseif {[lindex $connections 0]} {
    lappend used_spares [$inst getName]
  } else {
    incr spare_flops
  }
}
foreach name [lsort $used_spares] {
  set clock [[$block findInst $name] findITerm CLK]
  set clock_net [expr {[$clock getNet] eq "NULL" ? "no net" : [[$clock getNet] getName]}]
  puts "spare flop in use: $name, clock on $clock_net"
}
if {[llength $inverted_inputs]} {
  puts "FAIL psync-own-chain-balance: [llength $inverted_inputs] scan inputs reached through an odd number of inverters, such as [lindex $inverted_inputs 0]"
  exit 1
}
if {[llength $spares_on_chains]} {
  set used_on_chains 0
  foreach name $spares_on_chains {
    if {$name in $used_spares} {
      incr used_on_chains
    }
  }
  puts "FAIL psync-own-chain-balance: [llength $spares_on_chains] spare flops on the chains, $used_on_chains of them in use, such as [lindex $spares_on_chains 0]"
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
append line ", $spare_flops unused spare flops off the chains"
if {[llength $used_spares]} {
  append line ", [llength $used_spares] in use as functional flops off the chains ([join [lsort $used_spares] {, }])"
} else {
  append line ", none in use"
}
if {$spread > $balance_limit || $traced != $scan_flops} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
