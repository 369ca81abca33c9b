# Routed block at one corner, loaded in sign-off's order: views, database,
# parasitics, and only then the constraints, so that the port budgets'
# reference registers are chosen on the extracted wires

source [file dirname [info script]]/settings.tcl

set corner $::env(FLOW_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_db $::env(FLOW_IN)
read_spef $::env(FLOW_SPEF)
set clock_tree_built 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
