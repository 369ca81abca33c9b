# Chain lengths measured by the scan shift simulation, against the
# stitching report

lassign $argv log_file report_file
set chains 8

foreach file [list $log_file $report_file] {
  if {![file readable $file]} {
    puts "FAIL psync-own-scan-shift: cannot read $file"
    exit 1
  }
}
set file [open $report_file]
set stitched {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+):\s+(\d+) flops} $line -> chain flops]} {
    dict set stitched $chain $flops
  }
}
close $file
set file [open $log_file]
set measured {}
set finished 0
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) length (\d+) bits (\d+) wrong (\d+) unknown (\d+)} $line -> chain length bits wrong unknown]} {
    dict set measured $chain [list $length $bits $wrong $unknown]
  } elseif {[regexp {^chain (\d+) length none} $line -> chain]} {
    dict set measured $chain none
  } elseif {[regexp {^shift cycles \d+} $line]} {
    set finished 1
  }
}
close $file

set failed 0
if {!$finished} {
  puts "FAIL psync-own-scan-shift: the simulation did not finish (see $log_file)"
  exit 1
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $stitched $chain]} {
    puts "FAIL psync-own-scan-shift: chain $chain is missing from $report_file"
    set failed 1
    continue
  }
  set flops [dict get $stitched $chain]
  if {![dict exists $measured $chain] || [dict get $measured $chain] eq "none"} {
    puts "FAIL psync-own-scan-shift: chain $chain: the pattern driven at scan_in\[$chain\] never leaves\
      scan_out\[$chain\] (stitched $flops flops)"
    set failed 1
    continue
  }
  lassign [dict get $measured $chain] length bits wrong unknown
  set line "psync-own-scan-shift: chain $chain shifts in $length cycles (stitched $flops flops),\
    $bits bits out, $wrong wrong, $unknown unknown"
  if {$length != $flops || $wrong || $unknown} {
    puts "FAIL $line"
    set failed 1
  } else {
    puts "PASS $line"
  }
}
exit $failed
