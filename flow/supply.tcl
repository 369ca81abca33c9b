# Every cell's supply pins on VDD or VSS, after cells were added

proc connect_supplies {stage} {
  global block
  global_connect
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "$stage: [llength $open] supply pins on no net, such as [lindex $open 0]"
  }
}
