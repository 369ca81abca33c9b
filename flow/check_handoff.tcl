# Reads the hand-off views back against the routed netlist

source [file dirname [info script]]/settings.tcl

set top $::env(FLOW_TOP)
set handoff $::env(FLOW_HANDOFF)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $handoff/$top.v
link_design $top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/check_handoff.rpt w]

proc fail {message} {
  global failures report
  lappend failures $message
  puts $report "FAIL $message"
  puts "check_handoff: FAIL $message"
}
proc pass {message} {
  global report
  puts $report "pass $message"
  puts "check_handoff: pass $message"
}
# Names that one list has and the other lacks, a few of each
proc differences {expected found} {
  set missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
  set extra [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
  return "[llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
}

# Netlist ports
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set port_names [lsort [dict keys $ports]]

# Abstract
read_lef $handoff/$top.lef
set master [[ord::get_db] findMaster $top]
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supplies [$mterm getName] [lsort -unique $layers]
  } else {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
if {[lsort [dict keys $pins]] ne $port_names} {
  fail "LEF pins differ from the netlist's ports: [differences $port_names [lsort [dict keys $pins]]]"
} elseif {$pins ne [dict merge $pins $ports] || [dict size $pins] != [dict size $ports]} {
  fail "LEF pins have the netlist's names but other directions"
} else {
  pass "LEF has the netlist's [dict size $ports] ports as pins, directions alike"
}
if {[lsort [dict keys $supplies]] ne {VDD VSS} || [lsort -unique [concat {*}[dict values $supplies]]] ne $supply_pin_layer} {
  fail "LEF supply pins are $supplies, VDD and VSS on $supply_pin_layer wanted"
} else {
  pass "LEF supply pins VDD and VSS on $supply_pin_layer alone"
}

# The outline on the OVERLAP layer, and the same boxes on every blocked layer
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "OVERLAP" && [dict exists $blocked [$layer getName]]} {
    set outline [lsort [dict get $blocked [$layer getName]]]
    dict unset blocked [$layer getName]
  }
}
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
set notch_x [lindex $outline 0 2]
set notch_y [lindex $outline 0 3]
set in_notch {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] > $notch_x && [$box yMin] < $notch_y} {
        lappend in_notch [$mterm getName]
      }
    }
  }
}
set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set wanted_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level
      && [$layer getRoutingLevel] <= $top_level} {
    lappend wanted_layers [$layer getName]
  }
}
set stray [dict keys [dict filter $blocked script {layer boxes} {expr {[lsort $boxes] ne $outline}}]]
set line [format "LEF outline an L with the notch at %.2f 0 %.2f %.2f um, blocked on %s" \
  [expr {$notch_x / $dbu}] [expr {$width / $dbu}] [expr {$notch_y / $dbu}] [join [dict keys $blocked] {, }]]
if {$outline ne [list [list 0 0 $notch_x $notch_y] [list 0 $notch_y $width $height]]
    || $notch_x >= $width || $notch_y >= $height} {
  fail "LEF outline on the OVERLAP layer is {$outline}, an L with the notch at the lower right wanted"
} elseif {[lsort [dict keys $blocked]] ne [lsort $wanted_layers] || [llength $stray]} {
  fail "$line, the L on [join $wanted_layers {, }] wanted"
} elseif {[llength $in_notch]} {
  fail "LEF pins in the notch: [lsort -unique $in_notch]"
} else {
  pass $line
}

# Liberty models
foreach model [split $::env(FLOW_MODELS)] {
  set library ${top}_$model
  read_liberty $handoff/$library.lib
  set cell [get_lib_cells -quiet $library/$top]
  if {$cell eq ""} {
    fail "$library.lib holds no cell $top"
    continue
  }
  set model_ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
      dict set model_ports [get_name $port] [get_property $port direction]
    }
  }
  if {[lsort [dict keys $model_ports]] ne $port_names} {
    fail "$library.lib ports differ from the netlist's: [differences $port_names [lsort [dict keys $model_ports]]]"
  } elseif {$model_ports ne [dict merge $model_ports $ports]} {
    fail "$library.lib ports have the netlist's names but other directions"
  } else {
    pass "$library.lib reads back with the netlist's [dict size $ports] ports"
  }
}

# Parasitics
# A driver without parasitics is a fault only where its net has a load.
# The slow and fast files must be the nominal one with a larger and a
# smaller unit of capacitance. Each is read too, though a later file cannot
# undo the annotation of an earlier one.
set nominal $handoff/${top}_typ.spef
read_spef $nominal
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
}
if {![regexp {Found 0 partially unannotated} $annotation] || [llength $loaded]} {
  fail "[file tail $nominal] leaves [llength $loaded] loaded nets without parasitics, such as [lrange $loaded 0 2]"
} else {
  pass "[file tail $nominal] annotates every loaded net ($unloaded drivers without a load left out)"
}

set file [open $nominal]
set nominal_text [read $file]
close $file
foreach {corner side} {slow above fast below} {
  set spef $handoff/${top}_$corner.spef
  read_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT (\S+) PF$} $text unit scale] || ($scale > 1) != ($side eq "above")
      || [string map [list \n$unit\n "\n*C_UNIT 1 PF\n"] $text] ne $nominal_text} {
    fail "[file tail $spef] is not the nominal extraction with a capacitance unit $side 1 pF"
  } else {
    pass "[file tail $spef] reads back, the nominal extraction at $scale pF"
  }
}
unset nominal_text text

close $report
if {[llength $failures]} {
  error "check_handoff: [llength $failures] failures"
}
puts "check_handoff: all checks pass"
