# Scan chains, stitched by location after the first global placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl

set db [ord::get_db]

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a flop
# The clock net is followed back through buffers and clock gates to the
# cell that makes it, which is the domain's clock mux; its instance names
# the domain.
proc domain_of {flop} {
  global domain_cache
  set net [[$flop findITerm CLK] getNet]
  set seen {}
  while {1} {
    if {[info exists domain_cache($net)]} {
      set domain $domain_cache($net)
      break
    }
    lappend seen $net
    set source [driver $net]
    if {$source eq ""} {
      set domain undriven
      break
    }
    if {[string match "*dbBTerm*" $source]} {
      set domain [$source getName]
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*lgcp_*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set domain [lindex [split [$inst getName] .] 0]
      break
    }
  }
  foreach net $seen {
    set domain_cache($net) $domain
  }
  return $domain
}

# First stage of a synchronizer
# A flop whose data comes, through buffers at most, from a port, a tie or
# a flop of another domain must not end a chain.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "" || [string match "*dbBTerm*" $source]} {
      return 1
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match "sg13g2_tie*" $master]} {
      return 1
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return [expr {[domain_of $inst] ne [domain_of $flop]}]
    }
    return 0
  }
}

# Scan flops by domain, each domain ordered along rows of strips
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
set strip [expr {40 * $dbu}]
foreach flop $flops {
  set domain [domain_of $flop]
  lassign [$flop getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend members($domain) [list $row $along $flop]
  lappend centre_x($domain) $x
  lappend centre_y($domain) $y
}

# Domains go in order of distance from the scan pins, so that each domain
# is one stretch of the order and a chain changes domain at most a few times.
set scan_pin [[$block findBTerm {scan_in[0]}] getBBox]
set domains {}
foreach domain [array names members] {
  set mean_x [expr {[tcl::mathop::+ {*}$centre_x($domain)] / double([llength $centre_x($domain)])}]
  set mean_y [expr {[tcl::mathop::+ {*}$centre_y($domain)] / double([llength $centre_y($domain)])}]
  set distance [expr {abs($mean_x - [$scan_pin xMin]) + abs($mean_y - [$scan_pin yMin])}]
  lappend domains [list $distance $domain]
}
set order {}
foreach entry [lsort -real -index 0 $domains] {
  set domain [lindex $entry 1]
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members($domain)]] {
    lappend order [lindex $member 2]
  }
  puts "scan: domain $domain, [llength $members($domain)] flops"
}

# Chain ends
# Every chain starts and ends on a flop of the domain next to the scan
# pins (smp), so that the scan ports are timed against one clock. These
# flops are the ones nearest the pins, and none is a synchronizer's first
# stage, since each may launch into a lockup latch or scan_out.
proc distance_to_pins {flop} {
  global scan_pin
  lassign [$flop getLocation] x y
  return [expr {abs($x - [$scan_pin xMin]) + abs($y - [$scan_pin yMin])}]
}
set candidates {}
foreach member $members($scan_end_domain) {
  set flop [lindex $member 2]
  lappend candidates [list [distance_to_pins $flop] $flop]
}
set starts {}
set ends {}
foreach candidate [lsort -integer -index 0 $candidates] {
  set flop [lindex $candidate 1]
  if {[first_stage $flop]} {
    continue
  }
  if {[llength $ends] < $scan_chains} {
    lappend ends $flop
  } elseif {[llength $starts] < $scan_chains} {
    lappend starts $flop
  }
}
if {[llength $starts] < $scan_chains || [llength $ends] < $scan_chains} {
  error "scan: too few $scan_end_domain flops to start and end $scan_chains chains"
}
set order [lmap flop $order {expr {$flop in $starts || $flop in $ends ? [continue] : $flop}}]

# Cut into chains of equal length, give or take one flop
set total [llength $order]
set start 0
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set end [expr {($i + 1) * $total / $scan_chains}]
  set chain [concat [list [lindex $starts $i]] [lrange $order $start [expr {$end - 1}]] [list [lindex $ends $i]]]
  set start $end

  # A synchronizer's first stage must feed its second stage alone, so it
  # never launches into a lockup latch either: it trades places with the
  # nearest flop before it in its domain that is no first stage.
  for {set k 0} {$k < [llength $chain] - 1} {incr k} {
    set flop [lindex $chain $k]
    if {[domain_of $flop] eq [domain_of [lindex $chain [expr {$k + 1}]]] || ![first_stage $flop]} {
      continue
    }
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $chain $j]
      if {[domain_of $other] ne [domain_of $flop]} {
        set j -1
        break
      }
      if {![first_stage $other]} {
        break
      }
    }
    if {$j < 0} {
      error "scan: chain $i leaves domain [domain_of $flop] on a synchronizer's first stage"
    }
    set chain [lreplace $chain $j $j $flop]
    set chain [lreplace $chain $k $k $other]
  }
  lappend chains $chain
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_port_buffer]

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists"
  }
  return $net
}
proc new_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc output_net {flop pin} {
  set iterm [$flop findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$flop getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# Each chain runs from a buffer at scan_in[i] to a buffer at scan_out[i].
# Where it changes domain, a lockup latch on the launching flop's clock
# holds the bit for half a cycle.
set report [open $reports/scan_chains.rpt w]
set order_file [open [file rootname $::env(FLOW_OUT)].chains w]
set latches 0
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  lappend lengths [llength $chain]

  set in_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$i\]"]
    [$block findBTerm "scan_in\[$i\]"] connect $in_net
  }
  set pin [[$block findBTerm "scan_in\[$i\]"] getBBox]
  set buffer [new_cell $buffer_master "scan_in_buffer_$i" [$pin xMin] [$pin yMin]]
  [$buffer findITerm A] connect $in_net
  set previous [new_net "scan_in_buffered_$i"]
  [$buffer findITerm X] connect $previous

  set changes 0
  set wire 0
  set last_location [list [$pin xMin] [$pin yMin]]
  for {set k 0} {$k < [llength $chain]} {incr k} {
    set flop [lindex $chain $k]
    [$flop findITerm SCD] connect $previous
    puts $order_file "$i [$flop getName]"
    lassign [$flop getLocation] x y
    set wire [expr {$wire + abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])}]
    set last_location [list $x $y]
    set previous [output_net $flop Q]
    set next [lindex $chain [expr {$k + 1}]]
    if {$next ne "" && [domain_of $next] ne [domain_of $flop]} {
      set latch [new_cell $latch_master "scan_lockup_${i}_$changes" $x $y]
      set tie [new_cell $tie_master "scan_lockup_tie_${i}_$changes" $x $y]
      set tie_net [new_net "scan_lockup_tie_net_${i}_$changes"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
      set previous [new_net "scan_lockup_net_${i}_$changes"]
      [$latch findITerm Q] connect $previous
      incr changes
      incr latches
    }
  }

  # scan_out[i] is tied low in the RTL: the tie goes, the buffer drives it.
  set out_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set pin [[$block findBTerm "scan_out\[$i\]"] getBBox]
  set buffer [new_cell $buffer_master "scan_out_buffer_$i" [$pin xMin] [$pin yMin]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  set line [format "chain %d: %4d flops, %d lockup latches, %7.0f um, %s to %s" $i [llength $chain] $changes \
    [expr {$wire / double($dbu)}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $report $line
  puts "scan: $line"
}
close $order_file

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {($longest - $shortest) / double($longest)}]
puts $report [format "chains %d, %d to %d flops (%.2f%%), %d lockup latches" $scan_chains $shortest $longest \
  [expr {100 * $spread}] $latches]
close $report
if {$spread > $scan_balance} {
  error "scan: chain lengths differ by [format %.1f [expr {100 * $spread}]]%"
}
connect_supplies scan_stitch

# Unconstrained endpoints stop the flow, except the ports that are clock
# sources (ltx_clk carries the forwarded clock).
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $reports/scan_stitch_check_setup.rpt
set check [open $reports/scan_stitch_check_setup.rpt]
set unconstrained {}
foreach line [split [read $check] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_sources} {
    lappend unconstrained $name
  }
}
close $check
if {[llength $unconstrained]} {
  error "scan: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

estimate_parasitics -placement
report_clock_slack scan_stitch $reports/scan_stitch_clocks.rpt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
