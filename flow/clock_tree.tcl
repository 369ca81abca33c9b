# Clock trees, the SRAMs' clock lead and the forwarded clock, then repair
# of setup and of hold at every corner in both modes

set timing_corners {slow typ fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clocks.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
set db [ord::get_db]
set buffer_4 [$db findMaster sg13g2_buf_4]

# Domain roots, at the scan muxes
set roots {}
foreach domain $clock_domains {
  dict set roots $domain [[[$block findInst u_${domain}_clock_mux.u_mux] findITerm X] getNet]
}

# Forwarded clock
# Port buffering put a second buffer between the forwarding cell and the
# ltx_clk pin, which the transmit data don't have. It goes, so that the
# forwarding cell drives the pin.
set forward [$block findInst u_ltx_clock_forward.u_buffer]
set forward_out [$forward findITerm X]
set clock_port_net [[$block findBTerm ltx_clk] getNet]
set port_driver [[driver_of $clock_port_net] getInst]
if {$port_driver ne $forward} {
  set between [$forward_out getNet]
  $forward_out disconnect
  odb::dbInst_destroy $port_driver
  $forward_out connect $clock_port_net
  if {[llength [$between getITerms]] == 0} {
    odb::dbNet_destroy $between
  }
  puts "clock_tree: [$forward getName] drives ltx_clk alone"
}
$forward setDoNotTouch 1
$clock_port_net setDoNotTouch 1

# Transmit pins
# Each is driven from its flop through one sg13g2_buf_4 at the pin, the
# twin of the forwarding cell's output stage, and no repair may change
# that path: the window against ltx_clk rests on it.
# The flop's other load, its successor on the scan chain, moves behind a
# buffer of its own, since its wire slowed the flop by up to 0.3 ns.
set buffer_1 [$db findMaster sg13g2_buf_1]
set transmit_flops {}
set scan_buffers {}
foreach port {ltx_data[0] ltx_data[1] ltx_data[2] ltx_data[3] ltx_frame} {
  set pin_net [[$block findBTerm $port] getNet]
  set buffer [[driver_of $pin_net] getInst]
  $buffer swapMaster $buffer_4
  set flop_net [[$buffer findITerm A] getNet]
  set flop [[driver_of $flop_net] getInst]
  if {[[$flop findITerm CLK] getNet] ne [dict get $roots smp]} {
    error "clock_tree: transmit flop [$flop getName] is not on the smp root"
  }
  set others {}
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend others $iterm
    }
  }
  set scan_buffer ""
  if {[llength $others]} {
    set name ltx_scan_buffer_[llength $transmit_flops]
    set scan_buffer [odb::dbInst_create $block $buffer_1 $name]
    set scan_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $scan_net
    }
    [$scan_buffer findITerm A] connect $flop_net
    [$scan_buffer findITerm X] connect $scan_net
  }
  foreach object [list $buffer $pin_net $flop_net] {
    $object setDoNotTouch 1
  }
  lappend transmit_flops $flop
  lappend scan_buffers $scan_buffer
}

# Transmit group
# The transmit buffers and the forwarding cell's output stage stand at
# their pins, the flops and the delay cell beside them, so that data and
# forwarded clock see the same short wires. Placement had left them up to
# 200 um inside, which cost the window 0.3 ns.
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
proc pin_row_y {port} {
  global block core row_pitch
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
}
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach port {ltx_data[0] ltx_data[1] ltx_data[2] ltx_data[3] ltx_frame} flop $transmit_flops \
    scan_buffer $scan_buffers {
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set y [pin_row_y $port]
  set x [expr {[$core xMin] + [[$buffer getMaster] getWidth]}]
  place_at $buffer [$core xMin] $y
  place_at $flop $x $y
  if {$scan_buffer ne ""} {
    place_at $scan_buffer [expr {$x + [[$flop getMaster] getWidth]}] $y
  }
}
# The forwarding cells stand in one row from the ltx_clk pin inward, in
# their order along the clock.
set y [pin_row_y ltx_clk]
set x [$core xMin]
set cell $forward
set forward_cells {}
while {1} {
  place_at $cell $x $y
  lappend forward_cells $cell
  set x [expr {$x + [[$cell getMaster] getWidth]}]
  if {[$cell getName] eq "u_ltx_clock_forward.u_delay"} {
    break
  }
  set cell [[driver_of [[$cell findITerm A] getNet]] getInst]
  if {![string match u_ltx_clock_forward.* [$cell getName]]} {
    error "clock_tree: the forwarding chain from ltx_clk ends at [$cell getName], not at u_delay"
  }
}
detailed_placement

# Transmit leaf
# The transmit flops and the forwarding cell hang on one leaf buffer, so
# that data and forwarded clock share every cell of the tree. The leaf
# stands at the flops, and the tree builder keeps the net behind it.
set leaf_loads [lmap flop $transmit_flops {$flop findITerm CLK}]
lappend leaf_loads [[$block findInst u_ltx_clock_forward.u_delay] findITerm A]
set sum_x 0
set sum_y 0
foreach iterm $leaf_loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set leaf [odb::dbInst_create $block $buffer_4 ltx_clock_leaf]
$leaf setLocation [expr {$sum_x / [llength $leaf_loads]}] [expr {$sum_y / [llength $leaf_loads]}]
$leaf setPlacementStatus PLACED
set leaf_net [odb::dbNet_create $block ltx_clock_leaf_net]
foreach iterm $leaf_loads {
  $iterm disconnect
  $iterm connect $leaf_net
}
[$leaf findITerm X] connect $leaf_net
[$leaf findITerm A] connect [dict get $roots smp]
foreach object [list $leaf $leaf_net {*}$forward_cells] {
  $object setDoNotTouch 1
}

# SRAM clock pins
# They leave the trees while these are built and join them again after,
# about sram_lead ahead of their domain's registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set domain [domain_of_net $roots [$iterm getNet]]
    lappend sram_clocks [list $iterm $domain]
    $iterm disconnect
  }
}

# Trees
# IHP's Liberty limits every fanout to 8, clock nets too, so clusters
# hold 8 sinks at most.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(FLOW_CTS_ARGS)
estimate_parasitics -placement

# SRAM clock lead
# Each SRAM clock pin gets a buffer of its own, driven from the tree net
# whose arrival, with that buffer and its wire, comes nearest to the
# domain's mean register arrival less sram_lead. The nearest candidates
# by estimate are tried in turn and the best one is kept. A net that
# already drives 8 pins is no candidate, since the buffer would be its
# ninth load.
set buffer_8 [$db findMaster sg13g2_buf_8]
set lead_report [open $reports/clock_tree_sram_lead.rpt w]
puts $lead_report [format "%-28s %-6s %10s %10s %10s %10s" pin domain mean_ns target_ns arrival_ns lead_ns]
foreach entry $sram_clocks {
  lassign $entry iterm domain
  set clock ${domain}_clk
  set mean [mean_latency [register_clock_pins $clock] slow $clock]
  set target [expr {$mean - $sram_lead}]
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach tap [tree_taps [dict get $roots $domain]] {
    lassign $tap net driver_pin
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set arrival [pin_latency $driver_pin slow $clock]
    lassign [[driver_of $net] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set guess [expr {$arrival + $lead_buffer_delay + $lead_wire_delay * $distance}]
    lappend candidates [list [expr {abs($guess - $target)}] $net $x $y]
  }
  set name [string map {. _ / _} sram_lead_$pin_name]
  set buffer [odb::dbInst_create $block $buffer_8 $name]
  set lead_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $lead_net
  $iterm connect $lead_net
  $buffer setPlacementStatus PLACED
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    lassign $candidate guess net x y
    $buffer setLocation $x $y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [pin_latency $pin_name slow $clock]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net $x $y]
    }
  }
  lassign $best arrival net x y
  $buffer setLocation $x $y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  $lead_net setDoNotTouch 1
  set line [format "%-28s %-6s %10.3f %10.3f %10.3f %10.3f" $pin_name $domain $mean $target $arrival \
    [expr {$mean - $arrival}]]
  puts $lead_report $line
  puts "clock_tree: $line"
}
close $lead_report
estimate_parasitics -placement

# Constraints on the built trees
# The port budgets now count from each clock's mean register arrival, and
# the transmit window applies.
set ::clock_tree_built 1
foreach mode $timing_modes {
  read_sdc -mode $mode [dict get $mode_constraints $mode]
}
set_mode func
report_clock_trees clock_tree $reports/clock_tree_clocks.rpt $clock_domains

# Setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# Hold, at every corner in both modes
# The cells that the repair adds are named after the kind of endpoint
# that they pad, so that the area spent on hold can be told by cause.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
name_hold_cells $added $reports/clock_tree_hold_cells.rpt

detailed_placement
check_placement -verbose
connect_supplies clock_tree
estimate_parasitics -placement

report_clock_slack clock_tree $reports/clock_tree_slow.rpt slow
report_scene_slack clock_tree $reports/clock_tree_scenes.rpt
report_stage clock_tree $reports/clock_tree_summary.rpt [dict create "hold cells added" [llength $added]]

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
