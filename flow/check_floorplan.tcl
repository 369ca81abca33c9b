# Holds the placed design and the flow's settings to the floorplan and
# scan targets of the specification

source [file dirname [info script]]/settings.tcl

# Targets
# Layers come from the locked limits. The rest are the specification's:
# 52% utilization over the L at the outline's sizing, eight chains within
# 5% of each other, tone pins within 250 um of the concave corner.
set limits [open [file dirname [info script]]/../signoff/psync.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> top_signal_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> top_supply_layer
set target_utilization 0.52
set utilization_margin {-0.02 0.08}
set target_chains 8
set target_balance 0.05
set tone_reach 250.0
set centre_reach 100.0

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/check_floorplan.rpt w]

proc fail {message} {
  global failures report
  lappend failures $message
  puts $report "FAIL $message"
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  global report
  puts $report "pass $message"
  puts "check_floorplan: pass $message"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Outline and notch, found as the floorplan makes them
set die [$block getDieArea]
set core [$block getCoreArea]
set side [um [$die xMax]]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$die yMax]} {
  fail "bounding box is not a square at the origin"
}
set notch_x [expr {[$core xMin] + round(([$die xMax] / 2.0 - [$core xMin]) / 480.0) * 480}]
set notch_y [expr {[$core yMin] + round(([$die yMax] / 2.0 - [$core yMin]) / 3780.0) * 3780}]
set notch [list $notch_x 0 [$die xMax] $notch_y]
set l_area [expr {[um [$die xMax]] * [um [$die yMax]] - [um [expr {[$die xMax] - $notch_x}]] * [um $notch_y]}]
puts $report [format "outline: square of %.2f um, notch from %.2f um across and up to %.2f um, L of %.0f um2" \
  $side [um $notch_x] [um $notch_y] $l_area]

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_utilization [expr {($cell_area + $macro_area) / $l_area}]
set low [expr {$target_utilization + [lindex $utilization_margin 0]}]
set high [expr {$target_utilization + [lindex $utilization_margin 1]}]
set line [format "utilization over the L %.1f%% (cells %.0f um2, macros %.0f um2), sized at %.0f%%" \
  [expr {100 * $l_utilization}] $cell_area $macro_area [expr {100 * $target_utilization}]]
if {$l_utilization < $low || $l_utilization > $high} {
  fail $line
} else {
  pass $line
}
if {$utilization != $target_utilization} {
  fail "flow sizes the outline at [expr {100 * $utilization}]%, not [expr {100 * $target_utilization}]%"
}

# Keep-outs
set in_notch {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend in_notch [$inst getName]
  }
}
set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    incr rows_in_notch
  }
}
set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        incr wires_in_notch
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[overlaps $shape {*}$notch]} {
        incr wires_in_notch
      }
    }
  }
}
set pins_in_notch 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        incr pins_in_notch
      }
    }
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= 0 && [$box xMax] >= [$die xMax] && [$box yMax] >= $notch_y} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= 0 && [$box xMax] >= [$die xMax] \
        && [$box yMax] >= $notch_y} {
    set placement_blocked 1
  }
}
set line [format "notch holds %d cells, %d rows, %d wires, %d pins; open routing layers {%s}, placement blockage %s" \
  [llength $in_notch] $rows_in_notch $wires_in_notch $pins_in_notch $open_layers \
  [expr {$placement_blocked ? "present" : "missing"}]]
if {[llength $in_notch] || $rows_in_notch || $wires_in_notch || $pins_in_notch || [llength $open_layers] \
      || !$placement_blocked} {
  fail "$line, such as [lrange $in_notch 0 2]"
} else {
  pass $line
}

# Macros
set grid [expr {round([$tech getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set problems {}
  if {$orient ni {R0 MX}} {
    lappend problems "orientation $orient"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
        || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    fail "macro $name: [join $problems {, }]"
  } else {
    pass [format "macro %s %s at %.2f %.2f" $name $orient [um $x] [um $y]]
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}

# Pin sides
# Each port is found on the edge that the floorplan gives its interface.
proc pin_place {bterm} {
  global die notch_x notch_y
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge inside
  if {[$box yMax] >= [$die yMax] - 10} {
    set edge top
  } elseif {[$box xMin] <= [$die xMin] + 10} {
    set edge left
  } elseif {abs([$box xMax] - $notch_x) <= 2000 && $y < $notch_y} {
    set edge notch_side
  } elseif {abs([$box yMin] - $notch_y) <= 2000 && $x > $notch_x} {
    set edge notch_top
  }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}
set centre [expr {[$die xMax] / 2}]
set corner_reach [expr {$tone_reach * $dbu}]
set centre_band [expr {$centre_reach * $dbu}]
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [pin_place $bterm] edge x y layer
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    lappend supply_layers $layer
    continue
  }
  set near_corner [expr {abs($x - $notch_x) + abs($y - $notch_y) <= $corner_reach}]
  if {[regexp {^(tone_|smp_clk|smp_rst_n)} $name]} {
    set good [expr {$edge in {notch_side notch_top} && $near_corner}]
  } elseif {[regexp {^(lrx_|ltx_|scan_)} $name]} {
    set good [expr {$edge eq "left" && $y < $notch_y}]
  } elseif {[string match "wgt_*" $name]} {
    set good [expr {$edge eq "top" && $x > $centre}]
  } elseif {[string match "host_*" $name]} {
    set good [expr {$edge eq "top" && $x < $centre}]
  } elseif {$name in {core_clk ctl_clk core_rst_n ctl_rst_n}} {
    set good [expr {$edge eq "top" && abs($x - $centre) <= $centre_band}]
  } else {
    set good 0
  }
  if {!$good} {
    lappend misplaced "$name ($edge)"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
} else {
  pass "every signal pin on its edge"
}

# Routing and grid layers
proc layer_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}
set top_level [layer_level $top_signal_layer]
set supply_level [layer_level $top_supply_layer]
lassign $signal_layers low_layer high_layer
if {$low_layer ne "Metal1" || $high_layer ne $top_signal_layer} {
  fail "flow routes signals on $low_layer to $high_layer, not Metal1 to $top_signal_layer"
} else {
  pass "flow routes signals on $low_layer to $high_layer"
}
if {[lsort $grid_layers] ne [lsort [list Metal1 Metal5 $top_supply_layer]] || $supply_pin_layer ne $top_supply_layer} {
  fail "flow builds the grid on {$grid_layers} with pins on $supply_pin_layer"
}
set grid_used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name ni $grid_used} {
          lappend grid_used $name
        }
      }
    }
  }
}
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high_signal [$net getName]
      break
    }
  }
}
set stray_grid [lmap name $grid_used {expr {$name in $grid_layers ? [continue] : $name}}]
set stray_pins [lsort -unique [lmap name $supply_layers {expr {$name eq $top_supply_layer ? [continue] : $name}}]]
set line "grid on {[lsort $grid_used]}, supply pins on {[lsort -unique $supply_layers]}, [llength $high_signal] signal nets above $top_signal_layer"
if {[llength $stray_grid] || [llength $stray_pins] || [llength $supply_layers] == 0 || [llength $high_signal]} {
  fail $line
} else {
  pass $line
}

# Scan chains
# Each chain is traced from its scan_in pin through the scan inputs of its
# flops, and lockup latches, to its scan_out pin.
set lengths {}
set spares_on_chains {}
for {set i 0} {$i < $target_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $i has no scan_in pin"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set visited {}
  while {!$ended && [llength $visited] < 100000} {
    lappend visited $net
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$i\]"} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        incr length
        if {[string match spare_* [$inst getName]]} {
          lappend spares_on_chains [$inst getName]
        }
        set next [[$inst findITerm Q] getNet]
      } elseif {$master eq $lockup_cell && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$master eq $scan_port_buffer && $pin eq "A" && [string match "scan_*" [$inst getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$ended || $next eq "" || $next eq "NULL" || $next in $visited} {
      break
    }
    set net $next
  }
  if {!$ended} {
    fail "chain $i from scan_in\[$i\] does not reach scan_out\[$i\] ($length flops traced)"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
if {[llength $spares_on_chains]} {
  fail "[llength $spares_on_chains] spare flops on the chains, such as [lindex $spares_on_chains 0]"
}
if {[llength $lengths] == $target_chains && $scan_chains == $target_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest ? ($longest - $shortest) / double($longest) : 1}]
  set line [format "%d chains of %d to %d flops (%.2f%% apart), %d of %d scan flops on them" $target_chains \
    $shortest $longest [expr {100 * $spread}] [tcl::mathop::+ {*}$lengths] $flops]
  if {$spread > $target_balance || $scan_balance > $target_balance || [tcl::mathop::+ {*}$lengths] != $flops} {
    fail $line
  } else {
    pass $line
  }
} else {
  fail "flow stitches $scan_chains chains, [llength $lengths] traced, $target_chains wanted"
}

# Spare cells
# Every cluster holds the mix and its tie cells, every spare input is
# tied, no tie drives more than spare_tie_fanout inputs, and every standard
# cell lies within reach of a full cluster, routed around the macros.
source [file dirname [info script]]/spare_geometry.tcl

set db [ord::get_db]
set low_inputs 0
set high_inputs 0
foreach {cell master_name} $spare_mix {
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getName] in $spare_high_pins} {
        incr high_inputs
      } else {
        incr low_inputs
      }
    }
  }
}
set expected [dict create]
foreach {cell master_name} $spare_mix {
  dict set expected $cell $master_name
}
for {set i 0} {$i < int(ceil($low_inputs / double($spare_tie_fanout)))} {incr i} {
  dict set expected low$i $spare_tie_low
}
for {set i 0} {$i < int(ceil($high_inputs / double($spare_tie_fanout)))} {incr i} {
  dict set expected high$i $spare_tie_high
}

set clusters [dict create]
set loose {}
set untied {}
set wrong_tie {}
set loaded_outputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> cluster cell]} {
    lappend loose $name
    continue
  }
  dict lappend clusters $cluster [list $cell [[$inst getMaster] getName] $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match spare_*_low* $name] || [string match spare_*_high* $name]} {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded_outputs $name/[$mterm getName]
      }
      continue
    }
    set tie ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
          set tie [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {$tie eq ""} {
      lappend untied $name/[$mterm getName]
    } elseif {$tie ne ([$mterm getName] in $spare_high_pins ? $spare_tie_high : $spare_tie_low)} {
      lappend wrong_tie $name/[$mterm getName]
    }
  }
}

if {[dict size $clusters] == 0} {
  fail "no spare cells"
} else {
  set full {}
  set short {}
  set spread 0.0
  set numbers [lsort -integer [lmap cluster [dict keys $clusters] {scan $cluster %d}]]
  set missing {}
  for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
    if {$number ni $numbers} {
      lappend missing $number
    }
  }
  dict for {cluster cells} $clusters {
    set found [dict create]
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach entry $cells {
      lassign $entry cell master inst
      dict set found $cell $master
      set box [$inst getBBox]
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    set spread [expr {max($spread, $x1 - $x0, $y1 - $y0)}]
    if {[lsort [dict keys $found]] eq [lsort [dict keys $expected]] && [llength $cells] == [dict size $expected] &&
        [lsort -stride 2 [dict get $found]] eq [lsort -stride 2 $expected]} {
      lappend full [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
      lappend short "$cluster ([llength $cells] cells)"
    }
  }
  set line [format "%d spare clusters of %d cells each (%s), %d short of the mix, %d numbers missing, largest cluster %.1f um across" \
    [dict size $clusters] [dict size $expected] [join [lsort -unique [dict values $expected]] " "] [llength $short] \
    [llength $missing] $spread]
  if {[llength $short] || [llength $missing] || [llength $loose]} {
    fail "$line: short [lrange $short 0 4], missing [lrange $missing 0 4], unnamed [lrange $loose 0 4]"
  } else {
    pass $line
  }

  # Ties and loads
  set heavy {}
  foreach net [$block getNets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver in [list $spare_tie_low $spare_tie_high] && $loads > $spare_tie_fanout &&
        [string match spare_* [$net getName]]} {
      lappend heavy "[$net getName] ($loads)"
    }
  }
  set line [format "every spare input tied (%d untied, %d to the wrong level), no spare tie net over %d loads (%d over), %d spare outputs with a load" \
    [llength $untied] [llength $wrong_tie] $spare_tie_fanout [llength $heavy] [llength $loaded_outputs]]
  if {[llength $untied] || [llength $wrong_tie] || [llength $heavy] || [llength $loaded_outputs]} {
    fail "$line: [lrange [concat $untied $wrong_tie $heavy $loaded_outputs] 0 4]"
  } else {
    pass "$line, so no spare is on a chain or a clock tree"
  }

  # Reach
  if {[llength $full] == 0} {
    fail "no full spare cluster, so no reach"
  } else {
    spare_geometry_init $block
    spare_zones $block
    spare_distance_field $full
    set worst {0 "" 0 0}
    set worst_zone {0 "" 0 0}
    set zone_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match sg13g2_fill* [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set distance [spare_distance_at $x $y]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance [$inst getName] $x $y]
      }
      if {[in_zone $x $y]} {
        incr zone_cells
        if {$distance > [lindex $worst_zone 0]} {
          set worst_zone [list $distance [$inst getName] $x $y]
        }
      }
    }
    set line [format "reach to a full cluster at most %.0f um (limit %.0f, at %s %.1f %.1f), %.0f um over the %d cells of %s (limit %.0f, at %s %.1f %.1f)" \
      [lindex $worst 0] $spare_reach {*}[lrange $worst 1 3] [lindex $worst_zone 0] $zone_cells \
      [join [lmap unit $spare_units {string trimright $unit .}] ", "] $spare_zone_reach {*}[lrange $worst_zone 1 3]]
    if {[lindex $worst 0] > $spare_reach || [lindex $worst_zone 0] > $spare_zone_reach || $zone_cells == 0} {
      fail $line
    } else {
      pass $line
    }
  }
}

close $report
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: all checks pass"
