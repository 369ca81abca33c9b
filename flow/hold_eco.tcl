# Hold repair on the routed block, timed with extracted wires
# Hold is repaired at global route on estimated wires, and extraction can
# take a few SRAM input pins below zero by some tens of ps. The repair runs
# again here on the extracted block: fill goes, every routed cell is held
# in place, the new cells are legalised into the free sites, and only the
# nets that they cut are routed again.

set timing_corners {slow typ fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clocks.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign $signal_layers bottom_layer top_layer

extract_for_timing $platform_dir/IHP_rcx_patterns.rules
report_scene_slack hold_eco_before $reports/hold_eco_before_scenes.rpt

# Free sites
set db [ord::get_db]
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
set fill 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "hold_eco: $fill fill cells removed"

global_route -start_incremental

# Repair
# Routed cells are locked, so that legalisation moves only the new ones.
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
repair_timing -hold -hold_margin $hold_margin
set added [lmap inst [$block getInsts] {expr {[dict exists $held [$inst getName]] ? [continue] : $inst}}]
name_hold_cells $added $reports/hold_eco_hold_cells.rpt
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
connect_supplies hold_eco

# Only the nets that the new cells cut are routed again. The repair has
# already taken the wires off most of them.
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}
set rerouted [dict size $rerouted]
global_route -end_incremental -congestion_report_file $reports/hold_eco_congestion.rpt
detailed_route -output_drc $reports/hold_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/hold_eco_antennas.rpt]

filler_placement $fill_cells
connect_supplies hold_eco
set faults [wiring_faults]

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

set violations [route_violations $reports/hold_eco_drc.rpt $reports/hold_eco_drc_final.rpt]
extract_for_timing $platform_dir/IHP_rcx_patterns.rules
report_clock_slack hold_eco $reports/hold_eco_slow.rpt slow
report_scene_slack hold_eco $reports/hold_eco_scenes.rpt
report_clock_trees hold_eco $reports/hold_eco_clocks.rpt $clock_domains
report_hold_cells hold_eco $reports/hold_eco_all_hold_cells.rpt
report_stage hold_eco $reports/hold_eco_summary.rpt [dict create "hold cells added" [llength $added] \
  "nets rerouted" $rerouted "router violations" $violations "antenna violations" $antennas "wiring faults" $faults]
puts "hold_eco: [llength $added] hold cells, $rerouted nets rerouted, $violations router violations,\
  $antennas antenna violations, $faults wiring faults"
