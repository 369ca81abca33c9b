# Spare cells in use, for the chain and hold checks

# An unused spare has every input on its own cluster's tie nets and no
# output connected, apart from a tie cell on its own net. Any other pin on
# a net puts the spare in use. Gives whether it is in use and the nets
# that it drives.
proc spare_connections {inst} {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} {
    error "$name is named as a spare without a cluster number"
  }
  set in_use 0
  set driven {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    if {[$iterm isOutputSignal]} {
      if {$net_name ne "${name}_net"} {
        set in_use 1
        lappend driven $net_name
      }
    } elseif {![regexp "^spare_${cluster}_(low|high)\[0-9\]+_net\$" $net_name]} {
      set in_use 1
    }
  }
  return [list $in_use $driven]
}

# Use of a spare by the nets that it drives: unused, hold (metal_hold_*)
# or logic (any other net: metal_* for gates, and the RTL register's own
# name for a register, which equivalence pairs by it). A spare that drives
# both kinds breaks the change's naming, so it is refused.
proc spare_use {inst} {
  lassign [spare_connections $inst] in_use driven
  if {!$in_use} {
    return unused
  }
  if {[llength $driven] == 0} {
    error "spare [$inst getName] is connected but drives no net"
  }
  set hold [llength [lsearch -all -glob $driven metal_hold_*]]
  if {$hold == [llength $driven]} {
    return hold
  }
  if {$hold == 0} {
    return logic
  }
  error "spare [$inst getName] drives [join $driven {, }], both hold and logic nets"
}

# Every spare cell with its use
proc spare_uses {} {
  global block
  set uses {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set uses $inst [spare_use $inst]
    }
  }
  return $uses
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
