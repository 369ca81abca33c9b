# Nominal parasitics of the routed block, extracted from its DEF with the
# kit's rules, as the sign-off analysis extracts them

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# The technology LEF gives a resistance to Via1 alone (20 ohm), which
# leaves every other cut at zero. Each gets the kit's resistance per cut,
# in the ratios of the kit's via table to Via1.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUT)
