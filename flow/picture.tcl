# Picture of a layout from its DEF: the layout or its estimated congestion

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# The congestion map is the placer's estimate (RUDY), as no route is kept
# in the DEF.
set options {}
if {$::env(FLOW_VIEW) eq "congestion"} {
  set options [list -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}]
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
