# Parasitics and abstract of the routed block, for the chip

source [file dirname [info script]]/load.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_HANDOFF)
file mkdir $out

# Parasitics
# The nominal extraction comes from the routed DEF (FLOW_SPEF). The
# platform's rules hold one nominal model, so the slow and fast files take
# the spread of the kit's maximum and minimum rules on capacitance through
# the unit in their header, as sign-off does, and the three differ in that
# line alone.
set capacitance_scales {slow 1.12 fast 0.88}
set nominal $out/${top}_typ.spef
file copy -force $::env(FLOW_SPEF) $nominal
# The copy keeps the extraction's date, which make would take as out of date.
file mtime $nominal [clock seconds]

foreach {corner scale} $capacitance_scales {
  set source [open $nominal]
  set target [open $out/${top}_$corner.spef w]
  set found 0
  while {[gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $target "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$found} {
    error "handoff: no *C_UNIT 1 PF in $nominal"
  }
}

# Abstract
# The writer blocks every layer in use over the whole bounding box, the
# notch and TopMetal2 included, because the floorplan's obstructions over
# the notch reach every layer. Its obstructions are therefore replaced by
# the L on Metal1 to TopMetal1, and the L is drawn on the OVERLAP layer, so
# that the chip can place the converter interface block in the notch and
# run its TopMetal2 straps over the block.
set raw $::env(FLOW_WORK)/${top}_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

set notches {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend notches [[$blockage getBBox] getBox]
  }
}
if {[llength $notches] != 1} {
  error "handoff: [llength $notches] hard placement blockages, the notch alone expected"
}
set notch [lindex $notches 0]
set die [$block getDieArea]
if {[$notch xMax] != [$die xMax] || [$notch yMin] != [$die yMin]} {
  error "handoff: the notch does not take the lower right corner of the die"
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
set outline [list \
  [list 0 0 [um [$notch xMin]] [um [$notch yMax]]] \
  [list 0 [um [$notch yMax]] [um [$die xMax]] [um [$die yMax]]]]

set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set outline_layer ""
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "OVERLAP"} {
    set outline_layer [$layer getName]
  } elseif {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level
            && [$layer getRoutingLevel] <= $top_level} {
    lappend blocked_layers [$layer getName]
  }
}
if {$outline_layer eq ""} {
  error "handoff: the technology has no OVERLAP layer"
}

set obstructions "  OBS\n"
foreach layer [list $outline_layer {*}$blocked_layers] {
  append obstructions "    LAYER $layer ;\n"
  foreach box $outline {
    append obstructions "      RECT [join $box] ;\n"
  }
}
append obstructions "  END\n"

set file [open $raw]
set text [read $file]
close $file
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
if {[regsub "\nEND $top\n" $text "\n${obstructions}END $top\n" text] != 1} {
  error "handoff: no END $top in $raw"
}
set file [open $out/$top.lef w]
puts -nonewline $file $text
close $file
puts "handoff: abstract with the L on $outline_layer and [join $blocked_layers {, }], notch [um [$notch xMin]]\
  [um [$notch yMin]] [um [$notch xMax]] [um [$notch yMax]] um"
