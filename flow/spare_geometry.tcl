# Rows, units and routable distance for the spare cells

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Rows by index, the distance grid and its obstacles
# Routes go around the macros and the notch, never through them, so those
# boxes block the grid. Their halos and the core margin don't.
proc spare_geometry_init {block} {
  global spare_rows spare_grid spare_blocked row_height spare_core grid_step spare_zone_boxes
  array unset spare_rows
  set core [$block getCoreArea]
  set spare_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([um [$box yMin]] - [lindex $spare_core 1]) / $row_height))}]
    lappend spare_rows($index) [um [$box xMin]] [um [$box xMax]]
  }

  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set columns [expr {int(ceil($width / $grid_step))}]
  set lines [expr {int(ceil($height / $grid_step))}]
  set spare_grid [list $columns $lines]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set spare_blocked [lrepeat [expr {$columns * $lines}] 0]
  foreach box $obstacles {
    set i0 [expr {max(0, int(ceil([um [$box xMin]] / $grid_step - 0.5)))}]
    set i1 [expr {min($columns - 1, int(floor([um [$box xMax]] / $grid_step - 0.5)))}]
    set j0 [expr {max(0, int(ceil([um [$box yMin]] / $grid_step - 0.5)))}]
    set j1 [expr {min($lines - 1, int(floor([um [$box yMax]] / $grid_step - 0.5)))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} {
        lset spare_blocked [expr {$j * $columns + $i}] 1
      }
    }
  }
  set spare_zone_boxes {}
}

proc in_rows {x y} {
  global spare_rows spare_core row_height
  set index [expr {int(floor(($y - [lindex $spare_core 1]) / $row_height))}]
  if {![info exists spare_rows($index)]} {
    return 0
  }
  foreach {x0 x1} $spare_rows($index) {
    if {$x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

# Units at half pitch
# Each unit's box spans its registers, whose names carry the unit's path.
# Bracket escapes in DEF names are dropped before the prefix is compared.
proc spare_zones {block} {
  global spare_units spare_zone_margin spare_zone_boxes
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $spare_units {
      if {[string equal -length [string length $unit] $unit $name]} {
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        if {[dict exists $found $unit]} {
          lassign [dict get $found $unit] ux0 uy0 ux1 uy1
          set x0 [expr {min($x0, $ux0)}]
          set y0 [expr {min($y0, $uy0)}]
          set x1 [expr {max($x1, $ux1)}]
          set y1 [expr {max($y1, $uy1)}]
        }
        dict set found $unit [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set spare_zone_boxes {}
  foreach unit $spare_units {
    if {![dict exists $found $unit]} {
      error "spares: no register of the unit $unit"
    }
    lassign [dict get $found $unit] x0 y0 x1 y1
    lappend spare_zone_boxes [list [string trimright $unit .] [expr {$x0 - $spare_zone_margin}] \
      [expr {$y0 - $spare_zone_margin}] [expr {$x1 + $spare_zone_margin}] [expr {$y1 + $spare_zone_margin}]]
  }
  return $spare_zone_boxes
}

proc in_zone {x y} {
  global spare_zone_boxes
  foreach zone $spare_zone_boxes {
    lassign $zone what x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The three regions of the L
proc region_of {x y} {
  global spare_core
  set half [expr {([lindex $spare_core 0] + [lindex $spare_core 2]) / 2}]
  if {$y < $half} {
    return "left arm"
  }
  if {$x < $half} {
    return "top arm, left"
  }
  return "top arm, right"
}

# Distance field
# Breadth-first over the grid, from every source at once, so that each
# point holds its routable distance to the nearest source.
proc grid_index {x y} {
  global spare_grid grid_step
  lassign $spare_grid columns lines
  set i [expr {min($columns - 1, max(0, int(floor($x / $grid_step))))}]
  set j [expr {min($lines - 1, max(0, int(floor($y / $grid_step))))}]
  return [expr {$j * $columns + $i}]
}

proc spread {queue} {
  global spare_grid spare_blocked spare_distance grid_step
  lassign $spare_grid columns lines
  set last [expr {$columns * $lines - 1}]
  set head 0
  while {$head < [llength $queue]} {
    set index [lindex $queue $head]
    incr head
    set next [expr {[lindex $spare_distance $index] + $grid_step}]
    set i [expr {$index % $columns}]
    set neighbours {}
    if {$i > 0} {
      lappend neighbours [expr {$index - 1}]
    }
    if {$i < $columns - 1} {
      lappend neighbours [expr {$index + 1}]
    }
    if {$index >= $columns} {
      lappend neighbours [expr {$index - $columns}]
    }
    if {$index + $columns <= $last} {
      lappend neighbours [expr {$index + $columns}]
    }
    foreach neighbour $neighbours {
      if {![lindex $spare_blocked $neighbour] && [lindex $spare_distance $neighbour] > $next} {
        lset spare_distance $neighbour $next
        lappend queue $neighbour
      }
    }
  }
}

proc spare_distance_field {sources} {
  global spare_grid spare_distance
  lassign $spare_grid columns lines
  set spare_distance [lrepeat [expr {$columns * $lines}] 1e9]
  set queue {}
  foreach source $sources {
    set index [grid_index {*}$source]
    lset spare_distance $index 0
    lappend queue $index
  }
  spread $queue
}

proc spare_distance_add {source} {
  global spare_distance
  set index [grid_index {*}$source]
  if {[lindex $spare_distance $index] > 0} {
    lset spare_distance $index 0
    spread [list $index]
  }
}

proc spare_distance_at {x y} {
  global spare_distance
  return [lindex $spare_distance [grid_index $x $y]]
}

# Row points, the grid points whose centre lies in a row, each with 1 if
# it lies in a unit at half pitch
proc row_points {} {
  global spare_row_points spare_grid grid_step
  if {[info exists spare_row_points]} {
    return $spare_row_points
  }
  lassign $spare_grid columns lines
  set spare_row_points {}
  for {set j 0} {$j < $lines} {incr j} {
    set y [expr {($j + 0.5) * $grid_step}]
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {($i + 0.5) * $grid_step}]
      if {[in_rows $x $y]} {
        lappend spare_row_points [expr {$j * $columns + $i}] $x $y [in_zone $x $y]
      }
    }
  }
  return $spare_row_points
}

# Row point farthest past its reach: excess, x, y
proc spare_worst_excess {reach zone_reach} {
  global spare_distance
  set worst [list -1e9 0 0]
  foreach {index x y zone} [row_points] {
    set excess [expr {[lindex $spare_distance $index] - ($zone ? $zone_reach : $reach)}]
    if {$excess > [lindex $worst 0]} {
      set worst [list $excess $x $y]
    }
  }
  return $worst
}

proc spare_worst_in_zones {} {
  global spare_distance
  set worst [list -1e9 0 0]
  foreach {index x y zone} [row_points] {
    if {$zone && [lindex $spare_distance $index] > [lindex $worst 0]} {
      set worst [list [lindex $spare_distance $index] $x $y]
    }
  }
  return $worst
}
