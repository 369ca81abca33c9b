# Worst slacks at a few ports of each interface, either of the routed
# block (netlist and parasitics) or of its Liberty model in a wrapper, in
# one mode at one corner, for the comparison of the two

source [file dirname [info script]]/settings.tcl

set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set top $::env(COMPARE_TOP)
set ports [dict get {
  func {tone_i[0] tone_valid lrx_data[0] lrx_frame ltx_data[0] ltx_frame wgt_ready wgt_data[0] wgt_valid
        host_awvalid host_wdata[0] host_rdata[0] host_irq}
  shift {scan_in[0] scan_in[7] scan_out[0] scan_out[7]}
} $mode]

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
if {$side eq "model"} {
  read_liberty $::env(COMPARE_MODEL)

  # The wrapper has the block's ports and one instance of the model, so
  # that the block's constraints apply to it unchanged.
  set file [open $::env(COMPARE_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $file
  set wrapper $::env(COMPARE_OUT).v
  set file [open $wrapper w]
  puts $file "module ${top}_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_wrapper
} else {
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design $top
  read_spef $::env(COMPARE_SPEF)
}

# Constraints that name the block's inner pins (the raw resets' bounds)
# find nothing in the wrapper. The model leaves those paths out anyway.
set clock_tree_built 1
if {[catch {read_sdc $::env(COMPARE_SDC)} message]} {
  puts "model_timing: $message"
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return -
  }
  set slack [get_property [lindex $paths 0] slack]
  foreach path [lrange $paths 1 end] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [format %.4f $slack]
}

set out [open $::env(COMPARE_OUT) w]
foreach port $ports {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set checks [list setup [worst max -from $object] hold [worst min -from $object]]
  } else {
    set checks [list late [worst max -to $object] early [worst min -to $object]]
  }
  foreach {check slack} $checks {
    puts $out [join [list $side $mode $corner $port $check $slack] \t]
  }
}
close $out
