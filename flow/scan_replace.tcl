# Scan replacement: every flop becomes its scan twin

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/supply.tcl

# The twin keeps the flop's name and nets. Its scan enable goes to scan_en
# now and its scan input stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
array set twin $scan_twins
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists twin($master_name)]} {
    if {[$master isSequential] && ![$master isBlock] && [string match "sg13g2_df*" $master_name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin($master_name)] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
if {[llength $left] > 0} {
  error "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
connect_supplies scan_replace
puts "scan: $swapped flops replaced by scan flops"

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
