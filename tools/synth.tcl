# Synthesis at the slow corner, driven by the Makefile's variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Scan flops come in at the layout's scan stage. sg13g2_dfrbp_2 is barred
# as in the platform of the open flow.
set_dont_use {sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Sources
read_rtl -top $top -parameter ELEMENTS=$::env(SYNTH_ELEMENTS) $::env(SYNTH_SOURCES)

# Registers stay as written, so that the sign-off's RTL check, the register
# record and the equivalence check all name the same flops. Clock gates
# are instantiated in the RTL and kept as they are.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_count 10 >> $out/timing.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# Counts with and without buffers, and area of cells and macros
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set usage [open $out/cells.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell] || $cell eq "cells"} {
    continue
  }
  if {[string match "RM_IHPSG13_*" $cell]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {[string match "sg13g2_buf_*" $cell]} {
    incr buffers $count
  }
  if {[string match "sg13g2_df*" $cell]} {
    incr flops $count
  }
}
close $usage
set counts [open $out/counts.txt w]
puts $counts [format "elements %d" $::env(SYNTH_ELEMENTS)]
puts $counts [format "cells %d" $cells]
puts $counts [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
puts $counts [format "flops %d" $flops]
puts $counts [format "cell_area_um2 %.0f" $cell_area]
puts $counts [format "macro_area_um2 %.0f" $macro_area]
close $counts
