# Global route, antenna diodes, and repair of setup and hold on the routes

set timing_corners {slow typ fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clocks.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Fanout
# Repair leaves a net whose value is constant with all its loads (the
# SRAM bit mask that is tied off takes 16 pins on one net), so nets over
# the kit's fanout limit are split here behind buffers of their own.
proc split_fanout {limit} {
  global block
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE_N}} {
          set clocked 1
        }
      }
    }
    if {$clocked || [llength $loads] + [llength [$net getBTerms]] <= $limit} {
      continue
    }
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set name fanout_split_$count
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      incr count
    }
  }
  return $count
}

# Capacity
# Metal2 and Metal3 carry most pin access, so they are derated most.
# Metal1 holds the rails and the cells' own pins, and the router gets its
# little room only where nothing else serves.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/global_route_congestion.rpt -allow_congestion

# Overflow
# Detailed routing starts only from a route that fits the layers' tracks.
estimate_parasitics -global_routing
report_scene_slack global_route_first $reports/global_route_first_scenes.rpt
if {![route_fits $reports/global_route_congestion.rpt $reports/global_route_routability.rpt]} {
  write_db [file rootname $::env(FLOW_OUT)]_overflow.odb
  error "global_route: the route overflows, see $reports/global_route_routability.rpt"
}

# Repair on the routes
# Extraction read up to 40% more load than the estimate on long nets out
# of the SRAMs, so capacitance keeps a margin.
global_route -start_incremental
repair_design -cap_margin 30 {*}$::env(FLOW_REPAIR_DESIGN_ARGS)
while {[split_fanout 8]} {}
connect_supplies global_route
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold cells are named by cause, as at the tree.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
name_hold_cells $added $reports/global_route_hold_cells.rpt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt

# Antennas
# Diodes go in where a net's wires would break the ratio, with a margin,
# and the routes are mended around them.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
connect_supplies global_route
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_final.rpt

estimate_parasitics -global_routing
report_clock_slack global_route $reports/global_route_slow.rpt slow
report_scene_slack global_route $reports/global_route_scenes.rpt
set fits [route_fits $reports/global_route_congestion_final.rpt $reports/global_route_routability.rpt]
report_stage global_route $reports/global_route_summary.rpt [dict create \
  "tracks over the derated capacity" [congestion_overflow $reports/global_route_congestion_final.rpt] \
  "route fits the tracks" $fits "hold cells added" [llength $added]]
if {!$fits} {
  error "global_route: the route overflows after repair, see $reports/global_route_routability.rpt"
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
