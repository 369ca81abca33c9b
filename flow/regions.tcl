# Region areas and cell densities of a placed design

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
set side_x [expr {[$die xMax] / double($dbu)}]
set side_y [expr {[$die yMax] / double($dbu)}]

# The notch is the lower right quarter, so the regions are the other three
set half_x [expr {$side_x / 2}]
set half_y [expr {$side_y / 2}]
set regions [list \
  "left arm (link, correlator)" [list 0 0 $half_x $half_y] \
  "top arm, left (history, host)" [list 0 $half_y $half_x $side_y] \
  "top arm, right (estimator, rotation, records)" [list $half_x $half_y $side_x $side_y]]

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

set report [open $::env(FLOW_REPORTS)/regions.rpt w]
puts $report [format "%-48s %10s %10s %10s %10s %8s" region area_um2 macros_um2 free_um2 cells_um2 density]
foreach {name box} $regions {
  set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  set macros 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set rect [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
      [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      # A macro's halo is lost to cells as well
      set halo [list [expr {[lindex $rect 0] - $macro_halo}] [expr {[lindex $rect 1] - $macro_halo}] \
        [expr {[lindex $rect 2] + $macro_halo}] [expr {[lindex $rect 3] + $macro_halo}]]
      set macros [expr {$macros + [overlap $halo $box]}]
    } else {
      set cells [expr {$cells + [overlap $rect $box]}]
    }
  }
  set free [expr {$area - $macros}]
  puts $report [format "%-48s %10.0f %10.0f %10.0f %10.0f %7.1f%%" $name $area $macros $free $cells \
    [expr {100.0 * $cells / $free}]]
}
close $report
