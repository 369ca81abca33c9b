# Views, design and constraints, as every stage reads them

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/steps.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

# Stages up to placement time the slow corner alone. A stage that sets
# timing_corners first reads every corner's views, each under its corner.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    set corner_libs($corner) [list $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach master $sram_masters {
      lappend corner_libs($corner) $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
    }
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $slow_lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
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

# A stage that times every corner also times shift mode, from its own
# constraints, in a scene for each corner, unless it names timing_modes.
# The first mode read takes the place of the default one and its scenes.
if {[info exists timing_corners]} {
  if {![info exists timing_modes]} {
    set timing_modes {func shift}
  }
  # A later mode gets its scenes before its constraints are read, so that
  # the port budgets find the registers' clock arrivals in them.
  set mode_constraints [dict create func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]
  read_sdc -mode [lindex $timing_modes 0] [dict get $mode_constraints [lindex $timing_modes 0]]
  foreach mode [lrange $timing_modes 1 end] {
    set_mode $mode
    foreach corner $timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
    read_sdc -mode $mode [dict get $mode_constraints $mode]
  }
  set_mode [lindex $timing_modes 0]
} else {
  read_sdc $::env(FLOW_SDC)
}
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
