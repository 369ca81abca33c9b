# Detailed placement, then a global route for the congestion map

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl

set_routing_layers -signal [join $signal_layers -]

detailed_placement
optimize_mirroring

# Spares stay where legalization put them, so that a metal-only change
# finds them there.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "detail_place: $spares spare cells fixed in place"
check_placement -verbose
connect_supplies detail_place

estimate_parasitics -placement
report_clock_slack detail_place $reports/detail_place_clocks.rpt
report_tns > $reports/detail_place_timing.rpt
report_wns >> $reports/detail_place_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/detail_place_timing.rpt
report_design_area

# Congestion, with the capacities of the global route to come
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
