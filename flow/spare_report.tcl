# Spare clusters of a routed design, their reach and the clock leaves near them

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set side [expr {[$die xMax] / double($dbu)}]
set half [expr {$side / 2}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Regions, as in the region report
set regions [list \
  "left arm (link, correlator)" [list 0 0 $half $half] \
  "top arm, left (history, host)" [list 0 $half $half $side] \
  "top arm, right (estimator, rotation, records)" [list $half $half $side $side]]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# Spare cells
set spare_masters {
  flop0 sg13g2_sdfrbpq_1  flop1 sg13g2_sdfrbpq_1  mux sg13g2_mux2_1
  nand0 sg13g2_nand2_1    nand1 sg13g2_nand2_1    nor0 sg13g2_nor2_1  nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_1       inv1 sg13g2_inv_1       and sg13g2_and2_1   or sg13g2_or2_1
  xor sg13g2_xor2_1       xnor sg13g2_xnor2_1     a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1
  buf0 sg13g2_buf_4       buf1 sg13g2_buf_4
  low0 sg13g2_tielo  low1 sg13g2_tielo  low2 sg13g2_tielo  low3 sg13g2_tielo  low4 sg13g2_tielo
  high0 sg13g2_tiehi
}

# Named units, by the registers whose names start with these prefixes.
# Names are compared without backslashes, so that a DEF's escaped brackets
# match whether or not the reader keeps them.
set unit_prefixes {
  u_weights.u_line.
  u_weights.u_cordic.stage[0].
  u_weights.u_cordic.stage[1].
  u_estimator.u_normalise.
}

# Macros, spares, logic cells and unit registers
set spares {}
set logic {}
set macros {}
set unit_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
    continue
  }
  if {[regexp {^spare_([0-9]+)_(.+)$} $name -> number cell]} {
    dict lappend spares $number [list $cell $master_name [$inst isPlaced] [$inst getBBox]]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)_} $master_name] || [string match -nocase *tap* $master_name]} {
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  lappend logic $name $x $y
  if {[regexp {^sg13g2_(s?df|dl)} $master_name]} {
    set plain [string map {\\ {}} $name]
    foreach prefix $unit_prefixes {
      if {[string equal -length [string length $prefix] $prefix $plain]} {
        dict lappend unit_registers $prefix $x $y
      }
    }
  }
}
if {[dict size $spares] == 0} {
  error "spares: no instance named spare_<cluster>_<cell> in $::env(FLOW_DEF)"
}

# Clusters
# A cluster is full only when every cell is there, with its master and
# placed. An incomplete cluster is still located by the cells it has.
set clusters {}
set unplaced {}
foreach number [lsort [dict keys $spares]] {
  set found {}
  set xs {}
  set ys {}
  foreach entry [dict get $spares $number] {
    lassign $entry cell master_name placed box
    if {![dict exists $spare_masters $cell]} {
      dict lappend found unknown $cell
      continue
    }
    if {$master_name ne [dict get $spare_masters $cell]} {
      dict lappend found wrong $cell
      continue
    }
    if {!$placed} {
      dict lappend found unplaced $cell
      continue
    }
    dict set found $cell 1
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
  }
  set missing [lmap {cell master_name} $spare_masters {expr {[dict exists $found $cell] ? [continue] : $cell}}]
  if {[llength $xs] == 0} {
    lappend unplaced $number
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set problems {}
  if {[llength $missing]} {
    lappend problems "missing or wrong: [join $missing {, }]"
  }
  if {[dict exists $found unknown]} {
    lappend problems "unknown cells: [join [dict get $found unknown] {, }]"
  }
  dict set clusters $number [dict create x $x y $y full [expr {[llength $problems] == 0}] \
    problems [join $problems {; }] region [region_of $x $y]]
}
set full_clusters [dict keys [dict filter $clusters script {number cluster} {dict get $cluster full}]]
if {[llength $full_clusters] == 0} {
  error "spares: [dict size $spares] clusters found, none of them full"
}

# Grid for the routable distance
# Macros and the notch are obstacles. A grid square counts as blocked only
# when it lies wholly inside one, so cells and pins next to a macro edge
# stay on free squares. The border is a ring of blocked squares, which
# spares the search any bounds checks.
set squares [expr {round($side / 4.0)}]
set pitch [expr {$side / $squares}]
set grid_width [expr {$squares + 2}]
set obstacles [lmap box $macros {list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]}]
set notches 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  incr notches
}
if {$notches == 0} {
  error "spares: no hard placement blockage for the notch"
}

set blocked [lrepeat [expr {$grid_width * $grid_width}] -1]
for {set i 0} {$i < $grid_width} {incr i} {
  foreach index [list $i [expr {($grid_width - 1) * $grid_width + $i}] [expr {$i * $grid_width}] \
    [expr {$i * $grid_width + $grid_width - 1}]] {
    lset blocked $index -2
  }
}
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set column_first [expr {int(ceil($x0 / $pitch - 1e-9))}]
  set column_last [expr {min(int(floor($x1 / $pitch + 1e-9)) - 1, $squares - 1)}]
  set row_first [expr {int(ceil($y0 / $pitch - 1e-9))}]
  set row_last [expr {min(int(floor($y1 / $pitch + 1e-9)) - 1, $squares - 1)}]
  for {set row $row_first} {$row <= $row_last} {incr row} {
    for {set column $column_first} {$column <= $column_last} {incr column} {
      lset blocked [expr {($row + 1) * $grid_width + $column + 1}] -2
    }
  }
}

proc square_of {x y} {
  global pitch squares grid_width
  set column [expr {min(max(int($x / $pitch), 0), $squares - 1)}]
  set row [expr {min(max(int($y / $pitch), 0), $squares - 1)}]
  return [expr {($row + 1) * $grid_width + $column + 1}]
}

# Breadth-first steps from the sources over the free squares. Blocked
# squares keep -2, squares never reached -1.
proc spread {sources} {
  global blocked grid_width
  set field $blocked
  set frontier {}
  foreach source $sources {
    lset field $source 0
    lappend frontier $source
  }
  set steps 0
  set up $grid_width
  set down [expr {-$grid_width}]
  while {[llength $frontier]} {
    incr steps
    set next {}
    foreach index $frontier {
      foreach neighbour [list [expr {$index + 1}] [expr {$index - 1}] [expr {$index + $up}] [expr {$index + $down}]] {
        if {[lindex $field $neighbour] == -1} {
          lset field $neighbour $steps
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
  return $field
}

# Squares to read for a point, with the steps to add: its own square, or
# if that is blocked, the free squares around it one step further.
proc probes_of {x y} {
  global blocked grid_width
  set index [square_of $x $y]
  if {[lindex $blocked $index] == -1} {
    return [list $index 0]
  }
  set probes {}
  foreach offset [list 1 -1 $grid_width -$grid_width [expr {$grid_width + 1}] [expr {$grid_width - 1}] \
    [expr {1 - $grid_width}] [expr {-1 - $grid_width}]] {
    if {[lindex $blocked [expr {$index + $offset}]] == -1} {
      lappend probes [expr {$index + $offset}] 1
    }
  }
  return $probes
}

# Shortest distance in um over a list of probes, or "" if none was reached
proc reach {field probes} {
  set best ""
  foreach {index extra} $probes {
    set steps [lindex $field $index]
    if {$steps >= 0 && ($best eq "" || $steps + $extra < $best)} {
      set best [expr {$steps + $extra}]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [expr {$best * $::pitch}]
}

# Reach of the full clusters
set sources [lmap number $full_clusters {square_of [dict get $clusters $number x] [dict get $clusters $number y]}]
set to_full [spread $sources]

set unit_boxes {}
foreach prefix $unit_prefixes {
  if {![dict exists $unit_registers $prefix]} {
    error "spares: no register named $prefix*"
  }
  set xs [lmap {x y} [dict get $unit_registers $prefix] {set x}]
  set ys [lmap {x y} [dict get $unit_registers $prefix] {set y}]
  lappend unit_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set units_name "named units (line, CORDIC stages 0 and 1, normalise)"

set farthest {}
set unreached {}
set cell_count {}
foreach {name x y} $logic {
  set groups [list [region_of $x $y]]
  foreach box $unit_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend groups $units_name
      break
    }
  }
  set distance [reach $to_full [probes_of $x $y]]
  foreach group $groups {
    if {$group eq ""} {
      continue
    }
    dict incr cell_count $group
    if {$distance eq ""} {
      dict incr unreached $group
    } elseif {![dict exists $farthest $group] || $distance > [lindex [dict get $farthest $group] 0]} {
      dict set farthest $group [list $distance $name $x $y]
    }
  }
}

# Clock trees, traced through buffers and inverters only
# A clock gate ends the trace, so no gated net becomes a candidate.
set max_fanout 8
set candidates {}
foreach domain $clock_domains {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  if {$mux eq "NULL" || [$mux findITerm X] eq "NULL" || [[$mux findITerm X] getNet] eq "NULL"} {
    error "spares: no clock root at u_${domain}_clock_mux.u_mux/X"
  }
  set nets [list [[$mux findITerm X] getNet]]
  set leaves 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver ""
    set sinks 0
    set registers 0
    set buffers 0
    set probes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [box_centre [$iterm getBBox]] x y
      lappend probes {*}[probes_of $x $y]
      if {[$iterm isOutputSignal]} {
        set driver [$inst getName]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set master_name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
        incr buffers
        set out [$inst findITerm [expr {[string match sg13g2_buf_* $master_name] ? "X" : "Y"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match sg13g2_*lgcp* $master_name]} {
        incr registers
      }
    }
    # The SRAM leads and the transmit group's own leaf (ltx_clock_leaf) are
    # timed by their stages, so a spare may not hang on them. The DEF that
    # this reads keeps no dont_touch, so they are known by their drivers.
    set lead [expr {[string match sram_lead_* $driver] || $driver eq "ltx_clock_leaf"
      || [$net isDoNotTouch]}]
    if {$registers > 0 && !$lead} {
      incr leaves
      if {$sinks < $max_fanout} {
        dict lappend candidates $domain,leaf [list [$net getName] $sinks $probes]
      }
    } elseif {$registers == 0 && $buffers > 0} {
      dict lappend candidates $domain,upstream [list [$net getName] $sinks $probes]
    }
  }
  if {$leaves == 0} {
    error "spares: the $domain tree reaches no register"
  }
  foreach kind {leaf upstream} {
    if {![dict exists $candidates $domain,$kind]} {
      dict set candidates $domain,$kind {}
    }
  }
}

proc nearest {field nets} {
  set best {}
  foreach entry $nets {
    lassign $entry name sinks probes
    set distance [reach $field $probes]
    if {$distance ne "" && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $name $sinks $distance]
    }
  }
  return $best
}

# Nearest leaf of every domain from each cluster
set leaf_reach 150.0
set rows {}
foreach number [dict keys $clusters] {
  set cluster [dict get $clusters $number]
  set field [spread [list [square_of [dict get $cluster x] [dict get $cluster y]]]]
  foreach domain $clock_domains {
    set leaf [nearest $field [dict get $candidates $domain,leaf]]
    set upstream {}
    if {$leaf eq "" || [lindex $leaf 2] > $leaf_reach} {
      set upstream [nearest $field [dict get $candidates $domain,upstream]]
    }
    dict set nearest_leaf $number,$domain [list $leaf $upstream]
  }
}

# Report
proc um {value} {
  if {$value eq ""} {
    return "not reached"
  }
  return [format %.0f $value]
}

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/spares.rpt w]
puts $report "Spare clusters of $::env(FLOW_DEF)"
puts $report [format "%d clusters, %d full. Distances are routable ones around the macros and the notch, on a %.2f um grid." \
  [dict size $clusters] [llength $full_clusters] $pitch]
puts $report ""

puts $report "Clusters and reach by region (largest distance from a logic cell to the nearest full cluster)"
puts $report [format "%-56s %5s %10s %8s %11s  %s" region full incomplete cells largest_um "farthest cell (x, y um)"]
foreach group [concat [dict keys $regions] [list $units_name]] {
  set full 0
  set incomplete 0
  dict for {number cluster} $clusters {
    if {[dict get $cluster region] eq $group} {
      if {[dict get $cluster full]} {
        incr full
      } else {
        incr incomplete
      }
    }
  }
  set count [expr {[dict exists $cell_count $group] ? [dict get $cell_count $group] : 0}]
  if {[dict exists $farthest $group]} {
    lassign [dict get $farthest $group] distance name x y
    set where [format "%s (%.1f, %.1f)" $name $x $y]
    set distance [um $distance]
  } else {
    set where "-"
    set distance "not reached"
  }
  if {$group eq $units_name} {
    set full -
    set incomplete -
  }
  puts $report [format "%-56s %5s %10s %8d %11s  %s" $group $full $incomplete $count $distance $where]
  if {[dict exists $unreached $group]} {
    puts $report "  [dict get $unreached $group] cells of $group could not be reached and are not in the figure"
  }
}
set elsewhere [dict keys [dict filter $clusters script {number cluster} {expr {[dict get $cluster region] eq ""}}]]
if {[llength $elsewhere]} {
  puts $report "Clusters in the notch quarter, outside every region: [join $elsewhere {, }]"
}
foreach number $unplaced {
  puts $report "Cluster $number has no placed cell and is left out"
}
dict for {number cluster} $clusters {
  if {![dict get $cluster full]} {
    puts $report "Cluster $number is incomplete ([dict get $cluster problems])"
  }
}
puts $report ""

puts $report [format "Nearest ungated leaf with fewer than %d sinks, SRAM leads and the transmit leaf left out (buffer needed when none lies within %.0f um)" \
  $max_fanout $leaf_reach]
puts $report [format "%-7s %-16s %-6s %-44s %5s %8s %6s  %-44s %8s" cluster "centre (um)" domain leaf sinks leaf_um buffer \
  "upstream net" up_um]
dict for {number cluster} $clusters {
  set centre [format "%.1f, %.1f" [dict get $cluster x] [dict get $cluster y]]
  set label $number
  if {![dict get $cluster full]} {
    append label *
  }
  foreach domain $clock_domains {
    lassign [dict get $nearest_leaf $number,$domain] leaf upstream
    if {$leaf eq ""} {
      set leaf [list "none" "-" ""]
    }
    lassign $leaf leaf_name sinks distance
    set needed [expr {$distance eq "" || $distance > $leaf_reach ? "yes" : "no"}]
    set up_name ""
    set up_distance ""
    if {$needed eq "yes"} {
      if {$upstream eq ""} {
        set up_name "none"
        set up_distance "-"
      } else {
        set up_name [lindex $upstream 0]
        set up_distance [um [lindex $upstream 2]]
      }
    }
    puts $report [format "%-7s %-16s %-6s %-44s %5s %8s %6s  %-44s %8s" $label $centre $domain $leaf_name $sinks \
      [um $distance] $needed $up_name $up_distance]
  }
}
puts $report "(* incomplete cluster)"
puts $report ""

puts $report "Summary by domain"
puts $report [format "%-6s %22s %16s %18s %15s" domain "leaf within [format %.0f $leaf_reach] um" "largest leaf um" "at cluster" "buffer needed"]
foreach domain $clock_domains {
  set near 0
  set needed 0
  set largest ""
  set largest_at ""
  dict for {number cluster} $clusters {
    set distance [lindex [dict get $nearest_leaf $number,$domain] 0 2]
    if {$distance ne "" && $distance <= $leaf_reach} {
      incr near
    } else {
      incr needed
    }
    if {$distance eq ""} {
      set largest_at $number
      set largest "none reached"
    } elseif {$largest ne "none reached" && ($largest eq "" || $distance > $largest)} {
      set largest $distance
      set largest_at $number
    }
  }
  if {[string is double -strict $largest]} {
    set largest [um $largest]
  }
  puts $report [format "%-6s %22s %16s %18s %15s" $domain "$near of [dict size $clusters]" $largest $largest_at $needed]
}
close $report

set report [open $::env(FLOW_REPORTS)/spares.rpt]
puts [read $report]
close $report
