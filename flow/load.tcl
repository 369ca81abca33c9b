# Views, design and constraints, as every stage reads them

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

if {[info exists ::env(FLOW_NETLIST)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
} else {
  read_db $::env(FLOW_IN)
}

# Constraints
# While the SDC is read, a query by name that finds nothing stops the
# flow, because the constraint it belongs to would be lost without a word.
proc strict_query {command args} {
  set found [sta::$command {*}$args]
  if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
    error "constraints: $command $args matches nothing"
  }
  return $found
}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename ::$query {}
  interp alias {} ::$query {} strict_query $query
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
  interp alias {} ::$query {}
  namespace eval :: [list namespace import -force sta::$query]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The specification's 5% on-chip variation, whether or not the SDC sets it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
