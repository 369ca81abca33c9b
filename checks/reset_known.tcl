# Control outputs after reset, from the four-state simulation's log

lassign $argv log_file
set controls {wgt_valid wgt_last host_awready host_wready host_bvalid host_arready host_rvalid host_irq ltx_frame
  scan_out}

if {![file readable $log_file]} {
  puts "FAIL psync-own-reset-known: cannot read $log_file"
  exit 1
}
set file [open $log_file]
set text [read $file]
close $file

if {![regexp {samples (\d+) unknown (\d+)} $text -> samples unknown]
    || ![regexp {checking from (\S+) ns, (\d+) core cycles after the last raw reset release} $text -> start settle]} {
  puts "FAIL psync-own-reset-known: the simulation did not finish (see $log_file)"
  exit 1
}
set missing {}
foreach name $controls {
  if {![regexp "(^|\n)$name known from \\S+ ns, checked (\\d+) times" $text -> - checked] || $checked == 0} {
    lappend missing $name
  }
}
set line "psync-own-reset-known: $unknown unknown of $samples samples from $settle core cycles after the last\
  reset release"
if {$unknown || [llength $missing] || [regexp {(^|\n)(ERROR|FATAL)} $text]} {
  foreach line_out [split $text \n] {
    if {[string match "unknown *" $line_out]} {
      puts "  $line_out"
    }
  }
  if {[llength $missing]} {
    append line ", never checked: $missing"
  }
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
