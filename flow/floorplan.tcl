# Floorplan: L-shaped outline, macros and pins

source [file dirname [info script]]/load.tcl

# Area from the netlist, every flop counted as its scan twin
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists twin([$master getName])]} {
    set master [[ord::get_db] findMaster $twin([$master getName])]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The notch takes the lower right quarter of a square, so the L is three
# quarters of it. Sides are kept on the row pitch.
set site_width 0.48
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set side [expr {ceil(sqrt($l_area / 0.75) / $row_height) * $row_height}]
puts [format "floorplan: %.0f%% of this netlist gives a side of %.2f um, the frozen outline %.2f um" \
  [expr {100 * $utilization}] $side $outline_side]
set side $outline_side
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$side - $core_margin}]
set core_uy [expr {$side - $core_margin}]
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}
set notch_x [snap [expr {$side / 2}] $core_lx $site_width]
set notch_y [snap [expr {$side / 2}] $core_ly $row_height]
set l_area [expr {$side * $side - ($side - $notch_x) * $notch_y}]
puts [format "floorplan: bounding box 0 0 %.2f %.2f um" $side $side]
puts [format "floorplan: notch %.2f 0 %.2f %.2f um" $notch_x $side $notch_y]
puts [format "floorplan: L area %.0f um2, cells as scan flops %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $l_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

# Tracks
# Metal1 to Metal5 share the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Notch
# The converter interface block sits here, so rows end at its edge and
# every layer is blocked over it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($notch_y * $dbu)} {
    continue
  }
  set origin [$row getOrigin]
  set sites [expr {int((round($notch_x * $dbu) - [lindex $origin 0]) / [[$row getSite] getWidth])}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient $direction $sites $spacing
}
set notch [list $notch_x 0 $side $notch_y]
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {expr {round($value * $dbu)}}]
  }
}

# Macros
proc sram {name} {
  global block sram_masters
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters && [string match "$name*" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM instance $name"
}
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc put_macro {inst x y orient} {
  global core_lx core_ly site_width row_height
  set x [snap_down $x $core_lx $site_width]
  set y [snap_down $y $core_ly $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-20s %-32s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# History column against the left edge of the top arm, two pairs facing
# each other across a channel each
lassign [macro_size [sram u_hist3]] hist_w hist_h
set hist3_y [expr {$core_uy - $hist_h}]
set hist2_y [expr {$hist3_y - $sram_channel - $hist_h}]
set hist1_y [expr {$hist2_y - $macro_halo - $hist_h}]
set hist0_y [expr {$hist1_y - $sram_channel - $hist_h}]
put_macro [sram u_hist3] $core_lx $hist3_y R0
put_macro [sram u_hist2] $core_lx $hist2_y MX
put_macro [sram u_hist1] $core_lx $hist1_y R0
put_macro [sram u_hist0] $core_lx $hist0_y MX

# Loop state along the top edge and weights against the right edge, both
# facing down into the estimator and rotation
lassign [macro_size [sram u_loop]] loop_w loop_h
set loop_x [expr {$core_ux - $loop_w}]
set loop_y [expr {$core_uy - $loop_h}]
put_macro [sram u_loop] $loop_x $loop_y R0
# u_wgt stands a channel below u_loop, not two halos: with no rows
# between them, the buffers of u_loop's east output pins stood 500 um away
# and those pins drove up to 90 fF against their limit of 64.
lassign [macro_size [sram u_wgt]] wgt_w wgt_h
put_macro [sram u_wgt] [expr {$core_ux - $wgt_w}] [expr {$loop_y - $sram_channel - $wgt_h}] R0

# Record pair on the notch's top edge, facing each other across a channel
# whose west mouth opens on the corridor at the elbow
lassign [macro_size [sram u_rec_i]] rec_w rec_h
set rec_x [expr {min($notch_x + $record_offset, $core_ux - $rec_w)}]
put_macro [sram u_rec_i] $rec_x $notch_y MX
put_macro [sram u_rec_q] $rec_x [expr {$notch_y + $rec_h + $sram_channel}] R0

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel mouths
# Soft blockages keep the global placer from filling the mouths, where
# the channels' wires leave.
set hist_east [expr {$core_lx + $hist_w}]
foreach {lower upper} [list $hist2_y $hist3_y $hist0_y $hist1_y] {
  create_blockage -soft -region [list [expr {$hist_east - $mouth_depth}] [expr {$lower + $hist_h}] \
    [expr {$hist_east + $mouth_depth}] $upper]
}
create_blockage -soft -region [list [expr {$rec_x - $mouth_depth}] [expr {$notch_y + $rec_h}] \
  [expr {$rec_x + $mouth_depth}] [expr {$notch_y + $rec_h + $sram_channel}]]

# Pins
# Ports go in order along an edge, pin_pitch tracks apart. Top-edge pins
# are on Metal2, side pins on Metal3.
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
proc pin_row {names layer x y step_x step_y} {
  set size [expr {$layer eq "Metal2" ? {0.2 1.0} : {1.0 0.2}}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}
set across [expr {$pin_pitch * 0.48}]
set up [expr {$pin_pitch * 0.42}]
set top_y [expr {$side - 0.5}]
set centre [snap [expr {$side / 2}] 0 0.48]

set clock_pins [ports core_clk ctl_clk core_rst_n ctl_rst_n]
pin_row $clock_pins Metal2 [expr {$centre - $across * [llength $clock_pins] / 2}] $top_y $across 0

set host_pins [ports host_*]
pin_row $host_pins Metal2 [snap [expr {$centre - 20 - $across * [llength $host_pins]}] 0 0.48] $top_y $across 0

# Weight pins fill the top edge between the centre and u_loop, closer
# than the other pins where that edge is short.
set weight_pins [ports wgt_*]
set weight_x [expr {$centre + 10}]
set weight_room [expr {$loop_x - $macro_halo - $weight_x}]
set weight_step [expr {max(0.96, min($across, floor($weight_room / [llength $weight_pins] / 0.48) * 0.48))}]
pin_row $weight_pins Metal2 $weight_x $top_y $weight_step 0

# Tone pins and the sample clock sit at the concave corner, on both inner
# edges of the notch, held off its blockage by Metal2 and Metal3 spacing.
set tone_side [ports tone_i* tone_valid smp_clk]
set tone_top [ports tone_q* tone_first smp_rst_n]
pin_row $tone_side Metal3 [expr {$notch_x - 0.74}] [snap [expr {$notch_y - 10}] 0 0.42] 0 -$up
pin_row $tone_top Metal2 [snap [expr {$notch_x + 10}] 0 0.48] [expr {$notch_y + 0.74}] $across 0

# Link and scan on the left edge of the lower arm, link uppermost
set link_pins [ports lrx_* ltx_*]
set scan_pins [ports scan_*]
set link_top [snap [expr {$notch_y - 40}] 0 0.42]
pin_row $link_pins Metal3 0.5 $link_top 0 -$up
pin_row $scan_pins Metal3 0.5 [expr {$link_top - $up * [llength $link_pins] - 40}] 0 -$up

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
