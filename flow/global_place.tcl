# Global placement, timing driven, and repair of slew, load and fanout

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Outputs get sg13g2_buf_4, which also sets the transmit pins' delay
# against the forwarding cell.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# scan_en is held by case analysis, and some repair tools leave such a net
# unbuffered unless told otherwise, so the tool's own options come from
# the make include. The scan_en tree is checked below either way.
repair_design {*}$::env(FLOW_REPAIR_DESIGN_ARGS)
connect_supplies global_place

# scan_en tree
# Counts the scan enables behind scan_en and the buffers between, and the
# largest fanout on the way, which the kit's limit of 8 bounds.
proc enable_tree {net} {
  set loads 0
  set buffers 0
  set fanout [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr loads
      continue
    }
    incr buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [enable_tree [$output getNet]] more_loads more_buffers more_fanout
        incr loads $more_loads
        incr buffers $more_buffers
        set fanout [expr {max($fanout, $more_fanout)}]
      }
    }
  }
  return [list $loads $buffers $fanout]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet]] loads buffers fanout
puts "global_place: scan_en reaches $loads scan enables through $buffers buffers, fanout at most $fanout"
if {$fanout > 8} {
  error "global_place: scan_en drives $fanout pins on one net"
}

report_clock_slack global_place $reports/global_place_clocks.rpt
report_tns > $reports/global_place_timing.rpt
report_wns >> $reports/global_place_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/global_place_timing.rpt
report_design_area

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
