# Release 1.6 on release 1.5's routed block: STATUS bit 5 with the
# correlator stopped, built from spare cells and routed in metal only

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/supply.tcl

set db [ord::get_db]
set dbu [$block getDefUnits]
set report [open $reports/metal_change.rpt w]
proc show {line} {
  puts $::report $line
  puts "metal: $line"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers of release 1.5
# Synthesis keeps some registers inverted, so each register is found
# through the register record, which gives its instance and polarity.
set registers {}
set record [open $::env(FLOW_REGISTERS)]
while {[gets $record line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] source fate instance pin polarity
  if {$fate eq "kept"} {
    dict set registers $source [list $instance $polarity]
  }
}
close $record

proc register_inst {source} {
  if {![dict exists $::registers $source]} {
    error "metal: no register $source in release 1.5's register record"
  }
  lassign [dict get $::registers $source] name polarity
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: register $source ($name) is not in the routed block"
  }
  return [list $inst $polarity]
}

# Output net of a register, in the polarity that the name asks for
proc register_net {source want} {
  lassign [register_inst $source] inst polarity
  if {$polarity ne $want} {
    error "metal: $source is kept $polarity, the change expects it $want"
  }
  return [[$inst findITerm Q] getNet]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Back from a net through buffers and inverters to the gate that makes it,
# counting the inversions on the way
proc source_gate {net} {
  set inversions 0
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "metal: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst $inversions]
  }
}

# Nets in the fan-in of a net, down to registers, ports or a depth
proc fanin_nets {net depth} {
  set found [dict create [$net getName] $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      set driver [driver_iterm $current]
      if {$driver eq "NULL" || [is_register [$driver getInst]]} {
        continue
      }
      foreach iterm [input_iterms [$driver getInst]] {
        set input [$iterm getNet]
        if {![dict exists $found [$input getName]]} {
          dict set found [$input getName] $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

# Nets of the change, by query
# The copy's load select: of the nets that every register of the epoch
# copy reads, the nearest to the registers that is not a buffered or
# inverted copy of another such net. Synthesis reads it in both
# polarities, so the change replaces it at this root.
proc fanin_levels {net depth} {
  set levels [dict create [$net getName] 0]
  set front [list $net]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach current $front {
      set driver [driver_iterm $current]
      if {$driver eq "NULL" || [is_register [$driver getInst]]} {
        continue
      }
      foreach iterm [input_iterms [$driver getInst]] {
        set input [$iterm getNet]
        if {![dict exists $levels [$input getName]]} {
          dict set levels [$input getName] $level
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $levels
}

set copy_registers {}
foreach field {loop_enable_q kp_shift_q[0] kp_shift_q[1] kp_shift_q[2] kp_shift_q[3]
               ki_shift_q[0] ki_shift_q[1] ki_shift_q[2] ki_shift_q[3]} {
  lappend copy_registers [lindex [register_inst u_estimator.epoch_$field] 0]
}
set common ""
foreach inst $copy_registers {
  set levels [fanin_levels [[$inst findITerm D] getNet] 6]
  if {$common eq ""} {
    set common $levels
    continue
  }
  dict for {name level} $common {
    if {![dict exists $levels $name]} {
      dict unset common $name
    } else {
      dict set common $name [expr {max($level, [dict get $levels $name])}]
    }
  }
}
set select {}
dict for {name level} $common {
  set driver [driver_iterm [$block findNet $name]]
  if {$driver eq "NULL" || [is_register [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
      && [dict exists $common [[[$inst findITerm A] getNet] getName]]} {
    continue
  }
  lappend select [list $name $level]
}
set select [lsort -integer -index 1 $select]
if {[llength $select] == 0 || ([llength $select] > 1 && [lindex $select 0 1] == [lindex $select 1 1])} {
  error "metal: no single nearest net common to the epoch copy's registers ($select)"
}
set select [lindex $select 0]

# Its polarity: in each AND-OR mux it shares a term with the register
# value, never with the register's own output.
foreach inst $copy_registers {
  set own [[$inst findITerm Q] getNet]
  lassign [source_gate [[$inst findITerm D] getNet]] mux
  if {[[$mux getMaster] getName] ne "sg13g2_a22oi_1"} {
    continue
  }
  foreach term {{A1 A2} {B1 B2}} {
    set nets [lmap pin $term {[[$mux findITerm $pin] getNet] getName}]
    if {[lindex $select 0] in $nets && [$own getName] in $nets} {
      error "metal: [lindex $select 0] selects the hold term of [$inst getName], not the load"
    }
  }
}
set select_net [$block findNet [lindex $select 0]]
show "copy load select: [$select_net getName], [llength [$select_net getITerms]] pins, read by the nine copy registers"

# Read data bit 8 of the host port, and the ID read decode: the net that
# the register's mux takes read data from, and the net common to the
# fan-in of every read data bit where the ID's 0x5053 reads 1 and to none
# where it reads 0.
lassign [register_inst u_host.rdata_q\[8\]] rdata_register polarity
if {$polarity ne "same"} {
  error "metal: u_host.rdata_q\[8\] is kept $polarity"
}
set rdata_own [[$rdata_register findITerm Q] getNet]
lassign [source_gate [[$rdata_register findITerm D] getNet]] rdata_mux inversions
if {[[$rdata_mux getMaster] getName] ne "sg13g2_a22oi_1" || $inversions % 2 != 1} {
  error "metal: u_host.rdata_q\[8\] is not loaded through an AND-OR mux"
}
lassign [register_inst u_host.rdata_q\[9\]] neighbour
lassign [source_gate [[$neighbour findITerm D] getNet]] neighbour_mux
set neighbour_nets [lmap iterm [input_iterms $neighbour_mux] {[$iterm getNet] getName}]
set read_pin ""
foreach term {{A1 A2} {B1 B2}} {
  set nets [lmap pin $term {[$rdata_mux findITerm $pin] getNet}]
  if {$rdata_own in $nets} {
    continue
  }
  foreach pin $term net $nets {
    if {[$net getName] ni $neighbour_nets} {
      set read_pin [$rdata_mux findITerm $pin]
    }
  }
}
if {$read_pin eq ""} {
  error "metal: no read data term found on u_host.rdata_q\[8\]"
}
set read_net [$read_pin getNet]
show "read data bit 8: [$read_net getName] into [$rdata_mux getName]/[[$read_pin getMTerm] getName]"

set ones {16 17 20 22 28 30}
set zeros {18 19 21 23 29 31}
set common ""
foreach bit $ones {
  lassign [register_inst u_host.rdata_q\[$bit\]] inst
  set levels [fanin_levels [[$inst findITerm D] getNet] 6]
  if {$common eq ""} {
    set common $levels
    continue
  }
  dict for {name level} $common {
    if {![dict exists $levels $name]} {
      dict unset common $name
    } else {
      dict set common $name [expr {max($level, [dict get $levels $name])}]
    }
  }
}
foreach bit $zeros {
  lassign [register_inst u_host.rdata_q\[$bit\]] inst
  set levels [fanin_levels [[$inst findITerm D] getNet] 6]
  dict for {name level} $common {
    if {[dict exists $levels $name]} {
      dict unset common $name
    }
  }
}
# The decode is the candidate nearest the registers; the others feed it.
set decode [lsort -integer -index 1 [lmap {name level} $common {list $name $level}]]
if {[llength $decode] == 0 || ([llength $decode] > 1 && [lindex $decode 0 1] == [lindex $decode 1 1])} {
  error "metal: no single net fits the ID read decode ($decode)"
}
set id_net [$block findNet [lindex $decode 0 0]]
show "ID read decode: [$id_net getName], read by [llength [$id_net getITerms]] pins"

# Handshake, run, writer, read side and estimator state
set dirty_low [register_net u_smp_bridge.cfg_dirty inverted]
set toggle [register_net u_smp_bridge.cfg_toggle same]
set acknowledge [register_net u_smp_bridge.u_cfg_ack_sync.chain_q\[1\] same]
set run [register_net u_host.ctrl_run same]
set writer_down [register_net u_record_fifo.u_read.u_writer_sync.chain_q\[1\] same]
set sram_read [register_net u_record_fifo.u_read.sram_read same]
set landing [register_net u_record_fifo.u_read.landing same]
set record_valid [register_net u_record_fifo.u_read.rec_valid same]
set record_pending [register_net u_estimator.u_loop_window.take_pending_q same]
lassign [register_inst u_record_fifo.u_read.sram_read] read_register
set read_next [[$read_register findITerm D] getNet]
set differ ""
foreach iterm [$toggle getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_xor2_1"
      && [lsort [lmap pin [input_iterms $inst] {[$pin getNet] getName}]] eq [lsort [list [$toggle getName] [$acknowledge getName]]]} {
    set differ [[$inst findITerm X] getNet]
  }
}
foreach {label net} [list "configuration pending, not dirty" $dirty_low "toggle" $toggle "acknowledge" $acknowledge \
    "toggle differs from acknowledge" $differ "run" $run "writer down" $writer_down "SRAM read" $sram_read \
    "SRAM read next" $read_next "landing" $landing "record valid" $record_valid "record before capture" $record_pending] {
  if {$net eq ""} {
    error "metal: no net for $label"
  }
  show "$label: [$net getName]"
}

# Spares
# Each gate of the change takes the nearest free spare of its kind to the
# point given, and a spare leaves its cluster's tie nets for the change's
# nets. Every net that a spare drives is named metal_*.
set spare_kinds {flop sg13g2_sdfrbpq_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 and sg13g2_and2_1
                 or sg13g2_or2_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
                 buf sg13g2_buf_4}
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\S+)$} [$inst getName] -> kind]} {
    set kind [regsub {\d+$} $kind ""]
    if {[dict exists $spare_kinds $kind]} {
      dict lappend free $kind $inst
    }
  }
}
set used {}
set tie_changes {}

proc take_spare {kind x y purpose} {
  set best ""
  foreach inst [dict get $::free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $kind for $purpose"
  }
  lassign $best inst distance
  $inst setDoNotTouch 0
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  lappend ::used [list $inst $purpose $distance]
  return $inst
}

proc untie {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {![string match spare_*_net [$net getName]]} {
      error "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
    }
    dict incr ::tie_changes [$net getName]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  untie $iterm
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block metal_$name]
  dict set ::touched [$net getName] $net
  return $net
}

# A gate with its inputs in pin order and a new output net
proc gate {kind inputs name x y} {
  set inst [take_spare $kind $x $y $name]
  set master [$inst getMaster]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "metal: $kind has pins $pins, not [llength $inputs] inputs"
  }
  foreach pin $pins net $inputs {
    if {[llength $net] == 2} {
      lassign $net pin net
    }
    hook $inst $pin $net
  }
  set output [new_net $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  return $output
}

set touched {}
foreach net [list $select_net $read_net $id_net $dirty_low $differ $run $writer_down $sram_read $read_next \
    $landing $record_valid $record_pending] {
  dict set touched [$net getName] $net
}

# Places: the copy's registers, the read side and the host's read data
proc middle {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  return [list [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
    [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]]
}
lassign [middle $copy_registers] copy_x copy_y
lassign [middle [lmap net [list $sram_read $landing $record_valid] {[driver_iterm $net] getInst}]] read_x read_y
lassign [centre $rdata_mux] host_x host_y
lassign [middle [lmap net [list $dirty_low $run $acknowledge] {[driver_iterm $net] getInst}]] control_x control_y
show [format "places: copy %.0f, %.0f; read side %.0f, %.0f; handshake %.0f, %.0f; read data %.0f, %.0f um" \
  $copy_x $copy_y $read_x $read_y $control_x $control_y $host_x $host_y]

# Read side idle
set read_clear [gate nor [list $read_next $record_valid] read_clear $read_x $read_y]
set read_quiet [gate nor [list $sram_read $landing] read_quiet $read_x $read_y]
set read_busy [gate nand [list $read_clear $read_quiet] read_busy $read_x $read_y]

# Stopped: the handshake complete with run low, or the writer down
set halted [gate nor [list $differ $run] halted $control_x $control_y]
set running [gate a21oi [list [list A1 $dirty_low] [list A2 $halted] [list B1 $writer_down]] running $control_x $control_y]

# Wait count
# Four spare registers count the core cycles that the block is seen
# stopped, up to 12, and are cleared through their D inputs while it runs.
# Their scan enable stays on the tie-low net, as the spares' scan inputs
# do, so that they never shift.
set count_insts {}
foreach bit {0 1 2 3} {
  lappend count_insts [take_spare flop $copy_x $copy_y stop_count_$bit]
}
# Their outputs take the RTL register's name, by which equivalence pairs
# a spare register with the register that it stands for.
set count {}
foreach inst $count_insts bit {0 1 2 3} {
  set net [odb::dbNet_create $block "u_estimator.stop_count_q\\\[$bit\\\]"]
  dict set touched [$net getName] $net
  [$inst findITerm Q] connect $net
  lappend count $net
}
lassign $count count0 count1 count2 count3
set waited [gate and [list $count3 $count2] stop_waited $copy_x $copy_y]
set counting [gate nand [list $count3 $count2] stop_counting $copy_x $copy_y]
set step0 [gate xor [list $count0 $waited] stop_step_0 $copy_x $copy_y]
set carry0 [gate and [list $count0 $counting] stop_carry_0 $copy_x $copy_y]
set step1 [gate xnor [list $count1 $carry0] stop_step_1 $copy_x $copy_y]
set carry1 [gate and [list $carry0 $count1] stop_carry_1 $copy_x $copy_y]
set step2 [gate xnor [list $count2 $carry1] stop_step_2 $copy_x $copy_y]
set step3 [gate a21oi [list [list A1 $carry1] [list A2 $count2] [list B1 $count3]] stop_step_3 $copy_x $copy_y]
foreach inst $count_insts step [list $step0 $step1 $step2 $step3] bit {0 1 2 3} {
  set next [gate nor [list $running $step] stop_next_$bit $copy_x $copy_y]
  hook $inst D $next
}

# Follow: stopped, waited, read side idle and no record before capture
set settled [gate nor [list $record_pending $running] settled $copy_x $copy_y]
set waiting [gate nand [list $settled $waited] waiting $copy_x $copy_y]
set select_low [gate inv [list $select_net] select_low $copy_x $copy_y]
set select_loads [lmap iterm [$select_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set follow_inst [take_spare o21ai $copy_x $copy_y copy_select]
set follow_select [new_net copy_select]
foreach iterm $select_loads {
  if {[$iterm getInst] eq [[driver_iterm $select_low] getInst]} {
    continue
  }
  $iterm disconnect
  $iterm connect $follow_select
}
hook $follow_inst A1 $read_busy
hook $follow_inst A2 $waiting
hook $follow_inst B1 $select_low
[$follow_inst findITerm Y] connect $follow_select
show "copy load select moved to metal_copy_select: [expr {[llength $select_loads] - 1}] pins"

# ID version 3: read data bit 8 also high on an ID read
set read_or [gate or [list $read_net $id_net] id_bit_8 $host_x $host_y]
$read_pin disconnect
$read_pin connect $read_or

# Clock of the wait count
# The count registers take core_clk from a cluster buf_4 on the net that
# feeds the copy registers' leaf buffer, one level above the leaves, so
# that the buffer stands in for a leaf and the count shares the copy's
# insertion. A leaf itself would go over 8 sinks.
set copy_leaf [[[lindex $copy_registers 0] findITerm CLK] getNet]
set leaf_buffer [[driver_iterm $copy_leaf] getInst]
set upstream [[$leaf_buffer findITerm A] getNet]
set clock [gate buf [list $upstream] stop_clock $copy_x $copy_y]
foreach inst $count_insts {
  hook $inst CLK $clock
}
show "wait count clock: [$upstream getName] through metal_stop_clock, beside leaf [$copy_leaf getName] ([llength [$copy_leaf getITerms]] pins)"
foreach net [list $upstream] {
  dict set touched [$net getName] $net
}

# Spares used, held again as they stand
foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}
show "spares used: [llength $used]"
foreach entry $used {
  lassign $entry inst purpose distance
  lassign [centre $inst] x y
  show [format "  %-22s %-18s %-16s at %7.1f, %7.1f um, %5.0f um from its place" [$inst getName] \
    [[$inst getMaster] getName] $purpose $x $y $distance]
}
show "tie nets whose loads changed: [dict size $tie_changes]"
dict for {name count} $tie_changes {
  set net [$block findNet $name]
  show [format "  %-24s %d loads left, %d fewer" $name [expr {[llength [$net getITerms]] - 1}] $count]
}
set listing [open [file rootname $::env(FLOW_OUT)]_spares.txt w]
foreach entry $used {
  puts $listing [[lindex $entry 0] getName]
}
close $listing

# Routing of the touched nets only
# No cell moves and the filler cells stay, so the base layers are release
# 1.5's. The wires of every net whose pins changed are removed and routed
# again within the signal layers.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign $signal_layers bottom_layer top_layer
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/metal_antennas.rpt]
set faults [wiring_faults]
set violations [route_violations $reports/metal_drc.rpt $reports/metal_drc_final.rpt]
show "nets rerouted: [dict size $touched], router violations $violations, antenna violations $antennas, wiring faults $faults"
close $report

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
