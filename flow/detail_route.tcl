# Detailed route, antenna check and fill

set timing_corners {slow typ fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clocks.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
lassign $signal_layers bottom_layer top_layer

detailed_route -output_drc $reports/detail_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
connect_supplies detail_route
set faults [wiring_faults]

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

set violations [route_violations $reports/detail_route_drc.rpt $reports/detail_route_drc_final.rpt]
extract_for_timing $platform_dir/IHP_rcx_patterns.rules
report_clock_slack detail_route $reports/detail_route_slow.rpt slow
report_scene_slack detail_route $reports/detail_route_scenes.rpt
report_clock_trees detail_route $reports/detail_route_clocks.rpt $clock_domains
report_hold_cells detail_route $reports/detail_route_hold_cells.rpt
report_stage detail_route $reports/detail_route_summary.rpt [dict create "router violations" $violations \
  "antenna violations" $antennas "wiring faults" $faults]
puts "detail_route: $violations router violations, $antennas antenna violations, $faults wiring faults"
