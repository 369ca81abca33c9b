# Late arrivals behind the input ports, for the fit of the models' pin
# capacitances in flow/model_pins.py

source [file dirname [info script]]/settings.tcl

set side $::env(FIT_SIDE)
set corner $::env(FIT_CORNER)
set top $::env(FIT_TOP)
set ramps {0 0.02 0.04 0.06 0.08 0.1 0.12 0.15 0.2 0.25 0.3 0.4 0.6 0.9}
set loads {0 0.002 0.005 0.01 0.015 0.02 0.025 0.03 0.04 0.05 0.06 0.07 0.08 0.1 0.12 0.15 0.2}

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
if {$side eq "lumped"} {
  read_liberty $::env(FIT_MODEL)

  # The model in a wrapper with the block's ports, as in the comparison
  set file [open $::env(FIT_NETLIST)]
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
  set wrapper $::env(FIT_OUT).v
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
  read_verilog $::env(FIT_NETLIST)
  link_design $top
  read_spef $::env(FIT_SPEF)
}
set clock_tree_built 1
if {[catch {read_sdc $::env(FIT_SDC)} message]} {
  puts "model_pins: $message"
}

# Latest arrival at a pin, or nothing where no clock reaches it
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return {}
  }
  return $value
}

# Whether case analysis may hold the cell's output off this input, in which
# case the output's arrival comes from another pin. A clock mux passes
# the input that its select chooses.
proc held {pin cell} {
  set own [lindex [split [get_full_name $pin] /] end]
  set mux [regexp {^sg13g2_mux2} [get_name [get_property $cell liberty_cell]]]
  foreach other [get_pins -of_objects $cell] {
    set name [lindex [split [get_full_name $other] /] end]
    if {[get_property $other direction] ne "input" || $name eq $own} {
      continue
    }
    set value [sta::pin_sim_logic_value $other]
    if {$value in {0 1}} {
      return [expr {!($mux && $name eq "S" && $own eq "A$value")}]
    }
  }
  return 0
}

# Registers, latches, clock gates and SRAMs are timed at their input pin
set storage {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|sg13g2_sighold|RM_)}
set inputs [lsort [lmap port [all_inputs] {get_name $port}]]
set loads_of {}
foreach name $inputs {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    # On the block, the outputs of the cells behind the port, so that the
    # transition reaching them counts too
    set cell [get_cells -of_objects $pin]
    if {$side eq "lumped" || [regexp $storage [get_name [get_property $cell liberty_cell]]] || [held $pin $cell]} {
      lappend pins $pin
    } else {
      foreach output [get_pins -of_objects $cell] {
        if {[get_property $output direction] eq "output"} {
          lappend pins $output
        }
      }
    }
  }
  dict set loads_of $name $pins
}

# One line for each port, edge and step: the step, the arrival at the port,
# and the latest arrival behind it with its slew. Properties are read only
# once the timing is brought up to date.
proc record {out step} {
  global inputs loads_of
  find_timing_paths -path_delay max -group_path_count 1
  foreach name $inputs {
    foreach edge {rise fall} {
      set at_port [arrival [sta::get_port_pin [get_ports $name]] $edge]
      set latest {}
      set slew {}
      foreach pin [dict get $loads_of $name] {
        set value [arrival $pin $edge]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
          set latest $value
          set slew [get_property $pin slew_max_$edge]
        }
      }
      if {$at_port ne "" && $latest ne ""} {
        puts $out [join [list $name $edge $step $at_port $latest $slew] \t]
      }
    }
  }
}

set out [open $::env(FIT_OUT) w]
# The block with the hand-off driving cells, the block without them at
# each input transition, or the unloaded model at each load
switch $side {
  drive {
    record $out -
  }
  ramp {
    foreach ramp $ramps {
      set_input_transition $ramp [all_inputs]
      record $out $ramp
    }
  }
  lumped {
    foreach load $loads {
      set_load $load [get_nets -quiet $inputs]
      record $out $load
    }
  }
}
close $out
