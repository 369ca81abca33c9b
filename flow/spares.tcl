# Spare cells for metal-only changes, in clusters over the free rows

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/spare_geometry.tcl

set db [ord::get_db]
set plan [open $reports/spare_plan.rpt w]
proc show {line} {
  global plan
  puts $plan $line
  puts "spares: $line"
}

# Rows and obstacles
spare_geometry_init $block
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Keep-out boxes
# Macro halos and every placement blockage, a band along each pin group,
# and the transmit group's box at the link pins, whose window has no room
# for an inserted gate.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "halo [$inst getName]" [expr {[um [$box xMin]] - $macro_halo}] \
      [expr {[um [$box yMin]] - $macro_halo}] [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft blockage" : "blockage"}]
  lappend keepouts [list $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Pins within two bands' depth of each other form one group.
set pin_boxes {}
set transmit_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  lappend pin_boxes [list [$bterm getName] [expr {$x - $spare_pin_band}] [expr {$y - $spare_pin_band}] \
    [expr {$x + $spare_pin_band}] [expr {$y + $spare_pin_band}]]
  if {[string match ltx_* [$bterm getName]]} {
    lappend transmit_pins $y
  }
}
set groups [lmap pin [lsort -dictionary -index 0 $pin_boxes] {linsert $pin 1 1}]
set merging 1
while {$merging} {
  set merging 0
  set joined {}
  foreach group $groups {
    lassign $group name count x0 y0 x1 y1
    set index 0
    set found -1
    foreach other $joined {
      lassign $other other_name other_count ox0 oy0 ox1 oy1
      if {$ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend joined $group
      continue
    }
    set merging 1
    lset joined $found [list $other_name [expr {$other_count + $count}] [expr {min($x0, $ox0)}] \
      [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
  }
  set groups $joined
}
foreach group $groups {
  lassign $group first count x0 y0 x1 y1
  lappend keepouts [list "pins from $first ($count)" $x0 $y0 $x1 $y1]
}
if {[llength $transmit_pins] == 0} {
  error "spares: no ltx_* pin found for the transmit group"
}
lappend keepouts [list "transmit group" $core_lx [expr {[tcl::mathfunc::min {*}$transmit_pins] - $spare_transmit_margin}] \
  [expr {$core_lx + $spare_transmit_depth}] [expr {[tcl::mathfunc::max {*}$transmit_pins] + $spare_transmit_margin}]]

show "keep-out boxes (um)"
show [format "  %-40s %9s %9s %9s %9s" what x0 y0 x1 y1]
foreach keepout $keepouts {
  show [format "  %-40s %9.2f %9.2f %9.2f %9.2f" {*}$keepout]
}

# A cluster stands on its anchor over four rows, so the whole of that box
# must lie in rows and outside every keep-out.
set half_width [expr {$spare_cluster_width / 2.0 + 2}]
set half_height [expr {2 * $row_height + 1}]
proc allowed {x y} {
  global keepouts half_width half_height
  foreach keepout $keepouts {
    lassign $keepout what x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 0
    }
  }
  foreach dx [list -$half_width 0 $half_width] {
    foreach dy [list -$half_height 0 $half_height] {
      if {![in_rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return 0
      }
    }
  }
  return 1
}
# Nearest allowed point within a radius, on the distance grid
proc settle {x y radius} {
  global grid_step
  if {[allowed $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring * $grid_step <= $radius} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach j [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]] {
        set px [expr {$x + $i * $grid_step}]
        set py [expr {$y + $j * $grid_step}]
        if {[allowed $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# Units under half pitch
set zones [spare_zones $block]
show "units at half pitch, register boxes with a margin of $spare_zone_margin um"
foreach zone $zones {
  show [format "  %-40s %9.2f %9.2f %9.2f %9.2f" {*}$zone]
}

# Anchors
# Staggered rows: clusters two steps apart in a row and offset by one in
# the next, whose Manhattan reach is one step. The steps are fitted to the
# box so that its edges carry rows and columns of their own, since a hole
# at an edge would lie a step and a half from the nearest cluster.
set anchors {}
proc add_anchor {x y kind radius} {
  global anchors spare_merge
  set spot [settle $x $y $radius]
  if {$spot eq {}} {
    return 0
  }
  lassign $spot x y
  foreach anchor $anchors {
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) < $spare_merge} {
      return 0
    }
  }
  lappend anchors [list $x $y $kind]
  return 1
}
proc lattice {x0 y0 x1 y1 pitch kind} {
  set columns [expr {int(ceil(($x1 - $x0) / $pitch)) + 1}]
  set rows [expr {int(ceil(($y1 - $y0) / $pitch)) + 1}]
  set step_x [expr {($x1 - $x0) / ($columns - 1)}]
  set step_y [expr {($y1 - $y0) / ($rows - 1)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
      set x [expr {$x0 + $column * $step_x}]
      set y [expr {$y0 + $row * $step_y}]
      if {[in_zone $x $y] == ($kind eq "zone")} {
        add_anchor $x $y $kind [expr {$pitch / 2.0}]
      }
    }
  }
  return [format "%.1f by %.1f um" $step_x $step_y]
}
set zone_box [lrange [lindex $zones 0] 1 4]
foreach zone $zones {
  lassign $zone what x0 y0 x1 y1
  set zone_box [list [expr {min($x0, [lindex $zone_box 0])}] [expr {min($y0, [lindex $zone_box 1])}] \
    [expr {max($x1, [lindex $zone_box 2])}] [expr {max($y1, [lindex $zone_box 3])}]]
}
show "lattice over the units at half pitch: steps of [lattice {*}$zone_box $spare_zone_pitch zone]"
show "lattice over the core: steps of [lattice [expr {$core_lx + $half_width}] [expr {$core_ly + $half_height}] \
  [expr {$core_ux - $half_width}] [expr {$core_uy - $half_height}] $spare_pitch rows]"

# SRAM channels
# Facing macros with rows between them: a cluster at least every
# spare_channel_step along the channel, on its middle row.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set channels {}
foreach lower $macros {
  foreach upper $macros {
    lassign $lower lower_name lx0 ly0 lx1 ly1
    lassign $upper upper_name ux0 uy0 ux1 uy1
    set x0 [expr {max($lx0, $ux0)}]
    set x1 [expr {min($lx1, $ux1)}]
    set gap [expr {$uy0 - $ly1}]
    if {$x1 - $x0 > 2 * $macro_halo && $gap > 2 * $macro_halo && $gap < 2 * $macro_halo + $spare_channel_depth} {
      lappend channels [list "$lower_name, $upper_name" $x0 $ly1 $x1 $uy0]
    }
  }
}
show "SRAM channels"
foreach channel $channels {
  lassign $channel what x0 y0 x1 y1
  set count [expr {int(ceil(($x1 - $x0) / $spare_channel_step))}]
  set y [expr {($y0 + $y1) / 2}]
  set placed 0
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}]
    incr placed [add_anchor $x $y channel [expr {$spare_channel_step / 4.0}]]
  }
  show [format "  %-40s %9.2f %9.2f %9.2f %9.2f  %d clusters, %d new" $what $x0 $y0 $x1 $y1 $count $placed]
}

# Fill
# Where the lattice lost anchors to keep-outs, the row point farthest past
# its reach gets a cluster, until every row point is within reach.
spare_distance_field [lmap anchor $anchors {lrange $anchor 0 1}]
set filled 0
while {1} {
  lassign [spare_worst_excess $spare_reach_target $spare_zone_reach_target] excess x y
  if {$excess <= 0} {
    break
  }
  if {$filled >= $spare_fill_limit} {
    error "spares: $filled fill clusters placed and a row point at $x $y is still [format %.0f $excess] um past its reach"
  }
  if {![add_anchor $x $y fill [expr {$spare_pitch / 2.0}]]} {
    error "spares: no room for a cluster near $x $y, which is [format %.0f $excess] um past its reach"
  }
  spare_distance_add [lrange [lindex $anchors end] 0 1]
  incr filled
}
lassign [spare_worst_excess 0 0] worst_any
lassign [spare_worst_in_zones] worst_zone

# Clusters
# Every input is tied: the reset high, the rest low, at most
# spare_tie_fanout inputs on a tie cell.
set low_pins {}
set high_pins {}
foreach {cell master_name} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] in $spare_high_pins} {
      lappend high_pins [list $cell [$mterm getName]]
    } else {
      lappend low_pins [list $cell [$mterm getName]]
    }
  }
}
set lows [expr {int(ceil([llength $low_pins] / double($spare_tie_fanout)))}]
set highs [expr {int(ceil([llength $high_pins] / double($spare_tie_fanout)))}]
set cells $spare_mix
for {set i 0} {$i < $lows} {incr i} {
  lappend cells low$i $spare_tie_low
}
for {set i 0} {$i < $highs} {incr i} {
  lappend cells high$i $spare_tie_high
}
show [format "mix: %d cells, %d inputs tied low on %d %s, %d tied high on %d %s" [expr {[llength $cells] / 2}] \
  [llength $low_pins] $lows $spare_tie_low [llength $high_pins] $highs $spare_tie_high]

proc tie_pins {cluster pins tie count} {
  global block spare_tie_fanout
  for {set i 0} {$i < $count} {incr i} {
    set driver [$block findInst [format "spare_%03d_%s%d" $cluster $tie $i]]
    # The net takes the tie cell's name with _net, since a netlist may not
    # give a cell and a wire one name.
    set net [odb::dbNet_create $block [format "spare_%03d_%s%d_net" $cluster $tie $i]]
    [lindex [$driver getITerms] [lsearch -exact [lmap iterm [$driver getITerms] {[$iterm getMTerm] getIoType}] OUTPUT]] connect $net
    foreach pin [lrange $pins [expr {$i * $spare_tie_fanout}] [expr {($i + 1) * $spare_tie_fanout - 1}]] {
      lassign $pin cell name
      [[$block findInst [format "spare_%03d_%s" $cluster $cell]] findITerm $name] connect $net
    }
    $net setDoNotTouch 1
  }
}

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set area 0.0
set cluster 0
show "clusters (anchor in um)"
show [format "  %-8s %-8s %9s %9s  %s" cluster kind x y region]
foreach anchor [lsort -real -index 0 [lsort -real -decreasing -index 1 $anchors]] {
  lassign $anchor anchor_x anchor_y kind
  if {$cluster > 999} {
    error "spares: over 1000 clusters, which their three-digit names don't allow"
  }
  set base_row [expr {int(round(($anchor_y - $core_ly) / $row_height)) - 2}]
  set start_x [expr {$anchor_x - $spare_cluster_width / 2.0}]
  set x $start_x
  set row 0
  foreach {cell master_name} $cells {
    set master [$db findMaster $master_name]
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$x + $width > $start_x + $spare_cluster_width && $x > $start_x} {
      set x $start_x
      incr row
    }
    set row_y [expr {$core_ly + ($base_row + $row) * $row_height}]
    set inst [odb::dbInst_create $block $master [format "spare_%03d_%s" $cluster $cell]]
    $inst setOrient [expr {($base_row + $row) % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round((floor(($x - $core_lx) / $site_width) * $site_width + $core_lx) * $dbu)}] \
      [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set area [expr {$area + $width * $row_height}]
    set x [expr {$x + $width}]
  }
  tie_pins $cluster $low_pins low $lows
  tie_pins $cluster $high_pins high $highs

  # A dont_touch flop stops the clock tree builder, so the flops stay free.
  foreach {cell master_name} $cells {
    if {![string match flop* $cell]} {
      [$block findInst [format "spare_%03d_%s" $cluster $cell]] setDoNotTouch 1
    }
  }
  show [format "  %-8s %-8s %9.2f %9.2f  %s" [format %03d $cluster] $kind $anchor_x $anchor_y [region_of $anchor_x $anchor_y]]
  incr cluster
}
connect_supplies spares

set counts {}
foreach anchor $anchors {
  dict incr counts [lindex $anchor 2]
}
show [format "%d clusters (%s), %d cells, %.0f um2" $cluster [join [lmap {kind count} $counts {list $kind $count}] ", "] \
  [expr {$cluster * [llength $cells] / 2}] $area]
show [format "reach from the anchors over the rows: %.0f um at most (target %.0f), %.0f um over the units at half pitch (target %.0f)" \
  $worst_any $spare_reach_target $worst_zone $spare_zone_reach_target]
close $plan

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
