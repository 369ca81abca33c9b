# Layout at one corner, as the own checks read it

source [file dirname [info script]]/../flow/settings.tcl

proc check_error {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_DEF CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_error "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $cell_corners $corner]} {
  check_error "no corner named $corner"
}
if {![file readable $::env(CHECK_DEF)]} {
  check_error "cannot read $::env(CHECK_DEF)"
}

# Views of this corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of func mode on built trees, and parasitics
# A routed layout is extracted, a placed one estimated from placement.
proc load_timing {} {
  global platform_dir block
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    return extracted
  }
  estimate_parasitics -placement
  return "placement estimate"
}
