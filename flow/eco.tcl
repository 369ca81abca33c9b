# Release 1.1: loop settings that apply to whole epochs, as a change to
# the routed database of release 1.0
#
# The estimator gets an epoch copy of loop_enable and the gains, loaded at
# each element-0 take and in every cycle of a core reset, and each record
# gets its own gains, loaded from the copy at its state capture. The filter's
# gain inputs and the write-back enable move onto the new registers, and
# STATUS bit 5 reads the registers against the copy. Every object is found
# by query on the database. Release 1.0 cells stay where they are: only fill
# in one window beside the estimator's loop filter makes room, and only the
# changed nets are routed again.

set timing_corners {slow typ fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clocks.tcl

set db [ord::get_db]
set eco_report [open $reports/eco.rpt w]
proc note {text} {
  global eco_report
  puts $eco_report $text
  puts "eco: $text"
}

# Registers by their RTL name, and their polarity
# Synthesis keeps some registers inverted (a register that resets to 1 is a
# reset-to-0 flop holding the complement), so each one's polarity is taken
# from the register record of release 1.0's synthesis.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
    dict set registers $base $inst
  }
}
set polarity {}
set record [open $::env(FLOW_REGISTERS)]
foreach line [split [read $record] \n] {
  set fields [split $line \t]
  if {[llength $fields] >= 5 && [lindex $fields 1] eq "kept"} {
    dict set polarity [lindex $fields 0] [lindex $fields 4]
  }
}
close $record

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc inverted {name} {
  global polarity
  if {![dict exists $polarity $name]} {
    error "eco: $name is not in the register record"
  }
  return [expr {[dict get $polarity $name] eq "inverted"}]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc output_net {name} {
  return [pin_net [register $name] Q]
}

# Nets and cells of the change
set new_cells {}
set new_nets {}
set touched_nets {}

proc touch {net} {
  global touched_nets
  dict set touched_nets $net 1
}

proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

proc new_cell {master name pins} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
  return $inst
}

# A gate and a new net on its output
proc gate {master name output pins} {
  set net [new_net ${name}_net]
  new_cell $master $name [concat $pins [list $output $net]]
  return $net
}

proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Input ports as the logic sees them, behind their buffer (antenna diodes
# and clock muxes may share the port's net)
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "eco: port $name has [llength $buffers] buffers"
  }
  return [[[lindex $buffers 0] findITerm X] getNet]
}

# Anchors
set settings {}
foreach bit {0 1 2 3} {
  lappend settings kp_shift $bit u_host.kp_shift\[$bit\]
}
foreach bit {0 1 2 3} {
  lappend settings ki_shift $bit u_host.ki_shift\[$bit\]
}
lappend settings loop_enable {} u_host.ctrl_loop_enable

set old_enable [register u_estimator.record_enable_q]
set enable_q [register u_estimator.u_loop_filter.enable_q]
set advance_q [register u_estimator.u_loop_filter.advance_q]
set capture [output_net u_estimator.u_loop_window.datapath_tag_q\[2\]]
set take [pin_net [$block findInst u_estimator.u_normalise.u_gate.u_gate] GATE]
set core_reset [pin_net $enable_q RESET_B]
set scan_enable [pin_net $enable_q SCE]
set status_bit [register u_host.rdata_q\[5\]]
foreach name [list u_estimator.u_loop_window.datapath_tag_q\[2\] u_estimator.u_loop_filter.enable_q] {
  if {[inverted $name]} {
    error "eco: $name is held inverted, which the change does not handle"
  }
}
note "take [$take getName], capture [$capture getName], core reset [$core_reset getName]"

# Window beside the loop filter
# The new cells go next to the registers whose inputs they take over. The
# window grows until its fill covers four times the new cells' area.
set anchors [list $old_enable $enable_q $advance_q]
foreach {field bit name} $settings {
  lappend anchors [register $name]
}
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $anchors]}]
set centre_y [expr {$sum_y / [llength $anchors]}]
set needed_um2 [expr {4 * (17 * 63.5 + 70 * 10.0)}]
set fill_masters $fill_cells
proc window_fill {centre_x centre_y half} {
  global block fill_masters
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $centre_x - $half && [$box xMax] <= $centre_x + $half
        && [$box yMin] >= $centre_y - $half && [$box yMax] <= $centre_y + $half} {
      lappend cells $inst
    }
  }
  return $cells
}
for {set half_um 20} {$half_um <= 150} {incr half_um 5} {
  set half [expr {$half_um * $dbu}]
  set fill [window_fill $centre_x $centre_y $half]
  set area 0.0
  foreach inst $fill {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {$area >= $needed_um2} {
    break
  }
}
if {$area < $needed_um2} {
  error "eco: no window up to 300 um wide holds $needed_um2 um2 of fill"
}
set window [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
note [format "window %.1f %.1f to %.1f %.1f um, %d fill cells, %.0f um2" {*}[lmap v $window {expr {$v / double($dbu)}}] \
  [llength $fill] $area]

# Incremental routing follows every change from here on.
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Release 1.0's fill in the window goes, and every other cell is held.
set removed {}
foreach inst $fill {
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
set held {}
foreach inst [$block getInsts] {
  dict set held $inst [$inst getPlacementStatus]
}

# Settings as the registers hold them
# A field that synthesis keeps inverted is turned back by an inverter.
set setting_net {}
foreach {field bit name} $settings {
  set net [output_net $name]
  if {[inverted $name]} {
    set net [gate sg13g2_inv_1 eco_${field}${bit}_true Y [list A $net]]
  }
  dict set setting_net $field$bit $net
}

# Epoch copy
# Loaded at each element-0 take (take with element field 0 in the record
# word) and in each cycle of a core reset.
set words {}
foreach bit {27 28 29 30 31} {
  set name u_record_fifo.u_read.word_i\[$bit\]
  if {[inverted $name]} {
    error "eco: $name is held inverted, which the change does not handle"
  }
  lappend words [output_net $name]
}
set element_low [gate sg13g2_or2_1 eco_element_low X [list A [lindex $words 0] B [lindex $words 1]]]
set element_zero [gate sg13g2_nor4_1 eco_element_zero Y \
  [list A [lindex $words 2] B [lindex $words 3] C [lindex $words 4] D $element_low]]
set epoch_take [gate sg13g2_and2_1 eco_epoch_take X [list A $take B $element_zero]]
set in_reset [gate sg13g2_inv_1 eco_in_reset Y [list A $core_reset]]
set copy_load [gate sg13g2_or2_1 eco_copy_load X [list A $in_reset B $epoch_take]]

# The copy has no reset: its reset pins are tied high, at most eight to a
# tie cell, as the kit's fanout limit asks.
set flop_master sg13g2_sdfrbpq_1
set copy_net {}
set ties {}
set tie_loads 8
foreach {field bit name} $settings {
  if {$tie_loads == 8} {
    set tie [gate sg13g2_tiehi eco_copy_tie[llength $ties] L_HI {}]
    lappend ties $tie
    set tie_loads 0
  }
  incr tie_loads
  set index [expr {$bit eq "" ? "" : "\\\[$bit\\\]"}]
  if {$field eq "loop_enable"} {
    set register u_estimator.epoch_loop_enable_q
  } else {
    set register u_estimator.epoch_${field}_q$index
  }
  set q [new_net eco_epoch_${field}${bit}]
  set d [new_net eco_epoch_${field}${bit}_next]
  new_cell sg13g2_mux2_1 eco_epoch_${field}${bit}_mux [list A0 $q A1 [dict get $setting_net $field$bit] S $copy_load X $d]
  set flop [new_cell $flop_master "${register}\$_DFFE_PP_" [list D $d Q $q RESET_B $tie SCE $scan_enable]]
  dict set copy_net $field$bit $q
  lappend copy_flops $flop
}

# Each record's gains, loaded from the copy at the state capture
set gain_net {}
set gain_flops {}
foreach {field bit name} $settings {
  if {$field eq "loop_enable"} {
    continue
  }
  set q [new_net eco_record_${field}${bit}]
  set d [new_net eco_record_${field}${bit}_next]
  new_cell sg13g2_mux2_1 eco_record_${field}${bit}_mux [list A0 $q A1 [dict get $copy_net $field$bit] S $capture X $d]
  set flop [new_cell $flop_master "u_estimator.u_loop_filter.${field}_q\\\[$bit\\\]\$_DFFE_PP0P_" \
    [list D $d Q $q RESET_B $core_reset SCE $scan_enable]]
  dict set gain_net $field$bit $q
  lappend gain_flops $flop
}

# Forward cone of a cell: the registers, SRAM pins and ports it reaches
proc is_storage {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {sg13g2_(s?dfrb|dll|slgcp)} [[$inst getMaster] getName]]}]
}
proc reached {inst} {
  set found {}
  set todo [list $inst]
  set seen [dict create $inst 1]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        dict set found port:[$bterm getName] 1
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_storage $next]} {
          dict set found [string map {\\ ""} [$next getName]]/[[$load getMTerm] getName] 1
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend todo $next
        }
      }
    }
  }
  return [dict keys $found]
}

# Loads of a net, through buffers, delay cells and inverters, as
# {pin polarity side}: side is filter where the load reaches only the
# estimator's registers, host where it reaches none of them.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc side_of {iterm} {
  set inst [$iterm getInst]
  if {[is_storage $inst]} {
    return host
  }
  set regs [reached $inst]
  set estimator [llength [lsearch -all $regs u_estimator.*]]
  if {$estimator == 0} {
    return host
  }
  if {$estimator == [llength $regs]} {
    return filter
  }
  error "eco: [$inst getName] feeds the estimator and other registers: $regs"
}

# Moves a field's filter loads onto the record's register. A buffer or
# inverter whose loads all belong to the filter moves whole; one that
# also serves the host is followed down. The change's own cells, which
# already read the field for the copy, stay.
proc split_loads {net true field bit} {
  global gain_net new_cells
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $new_cells $inst] >= 0} {
      continue
    }
    if {[passes $inst]} {
      set sides [subtree_sides $inst]
      if {$sides eq "filter"} {
        move_load $iterm [record_net $field $bit $true]
        incr moved
      } elseif {"filter" in $sides} {
        set flip [string match "sg13g2_inv*" [[$inst getMaster] getName]]
        set out [[$inst findITerm [expr {$flip ? "Y" : "X"}]] getNet]
        incr moved [split_loads $out [expr {$flip ? !$true : $true}] $field $bit]
      }
    } elseif {[side_of $iterm] eq "filter"} {
      move_load $iterm [record_net $field $bit $true]
      incr moved
    }
  }
  return $moved
}
proc subtree_sides {inst} {
  set sides {}
  set out [[$inst findITerm [expr {[string match "sg13g2_inv*" [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[passes [$iterm getInst]]} {
      foreach side [subtree_sides [$iterm getInst]] {
        dict set sides $side 1
      }
    } else {
      dict set sides [side_of $iterm] 1
    }
  }
  if {[llength [$out getBTerms]]} {
    dict set sides host 1
  }
  return [dict keys $sides]
}
proc record_net {field bit true} {
  global gain_net inverted_gain
  if {$true} {
    return [dict get $gain_net $field$bit]
  }
  if {![info exists inverted_gain($field$bit)]} {
    set inverted_gain($field$bit) [gate sg13g2_inv_1 eco_record_${field}${bit}_inverted Y \
      [list A [dict get $gain_net $field$bit]]]
  }
  return $inverted_gain($field$bit)
}

foreach {field bit name} $settings {
  if {$field eq "loop_enable"} {
    continue
  }
  set moved [split_loads [output_net $name] [expr {![inverted $name]}] $field $bit]
  if {$moved == 0} {
    error "eco: no filter load of $name"
  }
  note "$name: $moved filter loads moved to the record's register"
}

# Write-back enable
# Loads of the old take-time enable move to the copy, but for its own
# hold path and the scan chain.
set old_net [pin_net $old_enable Q]
set moved 0
foreach iterm [$old_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  if {$pin eq "SCD"} {
    continue
  }
  if {$inst eq $enable_q || ![is_storage $inst] && [reached $inst] ne [list [string map {\\ ""} [$old_enable getName]]/D]} {
    move_load $iterm [dict get $copy_net loop_enable]
    incr moved
  }
}
note "record_enable_q: $moved loads moved to the copy"

# STATUS bit 5
# High while the registers differ from the copy. The read register takes
# it in the cycle that starts a register read of STATUS (0x0008): host FSM
# idle, ctl not in quiesce, a read presented and not passed over for a
# write. In that cycle its old input is 0, so the term is ORed in.
set differs {}
foreach {field bit name} $settings {
  lappend differs [gate sg13g2_xor2_1 eco_differs_${field}${bit} X \
    [list A [dict get $setting_net $field$bit] B [dict get $copy_net $field$bit]]]
}
set differs_low [gate sg13g2_or4_1 eco_differs_low X [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
set differs_high [gate sg13g2_or4_1 eco_differs_high X [list A [lindex $differs 4] B [lindex $differs 5] C [lindex $differs 6] D [lindex $differs 7]]]
set pending [gate sg13g2_or3_1 eco_pending X [list A $differs_low B $differs_high C [lindex $differs 8]]]

foreach name {u_host.state[0] u_host.state[1] u_host.state[2] u_host.last_write u_ctl_reset_sync.quiesce_q} {
  if {[inverted $name]} {
    error "eco: $name is held inverted, which the change does not handle"
  }
}
set address {unread unread}
for {set bit 2} {$bit < 16} {incr bit} {
  lappend address [port_net host_araddr\[$bit\]]
}
set high_zero {}
foreach {first} {12 8 4} {
  lappend high_zero [gate sg13g2_nor4_1 eco_address_zero$first Y [list A [lindex $address $first] \
    B [lindex $address [expr {$first + 1}]] C [lindex $address [expr {$first + 2}]] D [lindex $address [expr {$first + 3}]]]]
}
set status_index [gate sg13g2_and4_1 eco_status_index X [list A [lindex $high_zero 0] B [lindex $high_zero 1] \
  C [lindex $high_zero 2] D [lindex $address 3]]]
set idle [gate sg13g2_nor3_1 eco_host_idle Y [list A [output_net u_host.state\[0\]] B [output_net u_host.state\[1\]] \
  C [output_net u_host.state\[2\]]]]
# ctl_quiesce is quiesce_q gated off in scan mode
set awake [gate sg13g2_nand2b_1 eco_host_awake Y [list A_N [port_net scan_mode] B [output_net u_ctl_reset_sync.quiesce_q]]]
set no_write [gate sg13g2_nand3b_1 eco_host_no_write Y [list A_N [output_net u_host.last_write] \
  B [port_net host_awvalid] C [port_net host_wvalid]]]
set read_start [gate sg13g2_and4_1 eco_status_read X [list A $idle B $awake C [port_net host_arvalid] D $no_write]]
set word_two [gate sg13g2_nor2b_1 eco_status_word Y [list A [lindex $address 2] B_N $status_index]]
set status_term [gate sg13g2_and3_1 eco_status_term X [list A $read_start B $word_two C $pending]]
set status_d [pin_net $status_bit D]
set status_next [new_net eco_status_bit5_next]
move_load [$status_bit findITerm D] $status_next
new_cell sg13g2_or2_1 eco_status_bit5 [list A $status_d B $status_term X $status_next]

# Clock
# The new registers hang on leaf buffers of their own, on ungated core_clk
# nets of the estimator's tree one level above its leaves, so that no
# release 1.0 register changes leaf. A gated leaf would give the copy no
# edge at a take or during a core reset. Each leaf drives at most six.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set leaf [pin_net $advance_q CLK]
set leaf_buffer [driver_inst $leaf]
set parent [pin_net $leaf_buffer A]
set level [driver_inst $parent]
set grandparent [pin_net $level A]
for {set net $grandparent} {1} {set net [pin_net $driver A]} {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
    break
  }
}
if {$driver eq "NULL" || [$driver getName] ne "u_core_clock_mux.u_mux"} {
  error "eco: the core_clk tree above [$leaf getName] is not buffers up to the clock mux"
}
set candidates {}
foreach iterm [$grandparent getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set buffer [$iterm getInst]
  if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    continue
  }
  set net [[$buffer findITerm X] getNet]
  set loads [llength [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
  lassign [$buffer getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  lappend candidates [list $net $loads $distance]
}
set flops [concat $copy_flops $gain_flops]
set leaves [expr {([llength $flops] + 5) / 6}]
set parents {}
foreach candidate [lsort -integer -index 2 $candidates] {
  lassign $candidate net loads
  while {$loads < 8 && [llength $parents] < $leaves} {
    lappend parents $net
    incr loads
  }
}
if {[llength $parents] < $leaves} {
  error "eco: the core_clk tree has no room for $leaves leaf buffers under [$grandparent getName]"
}
set leaf_master [[$leaf_buffer getMaster] getName]
set leaf_nets {}
foreach net $parents {
  set index [llength $leaf_nets]
  set leaf_net [new_net clknet_eco_$index]
  new_cell $leaf_master clkbuf_eco_$index [list A $net X $leaf_net]
  lappend leaf_nets $leaf_net
  note "leaf buffer clkbuf_eco_$index ($leaf_master) on [$net getName]"
}
set index 0
foreach flop $flops {
  [$flop findITerm CLK] connect [lindex $leaf_nets [expr {$index / 6}]]
  incr index
}

# Release 1.0's take-time enable and the cells that only fed it
# The register leaves its scan chain, whose next flop takes the previous
# one's output.
set scan_in [pin_net $old_enable SCD]
foreach iterm [$old_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
    move_load $iterm $scan_in
    set after_old [$iterm getInst]
  }
}
# The cells to remove are those whose every load ends at the old
# register's D pin: its hold path and the take-time mux.
set own [list [string map {\\ ""} [$old_enable getName]]/D]
set doomed [list $old_enable]
set todo {}
foreach iterm [concat [$old_net getITerms] [[pin_net $old_enable D] getITerms]] {
  lappend todo [$iterm getInst]
}
while {[llength $todo]} {
  set inst [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[lsearch $doomed $inst] >= 0 || [is_storage $inst] || [reached $inst] ne $own} {
    continue
  }
  lappend doomed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [set driver [driver_inst [$iterm getNet]]] ne "NULL"} {
      lappend todo $driver
    }
  }
}
foreach inst $doomed {
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [dict keys $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net
    odb::dbNet_destroy $net
  } elseif {[driver_inst $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    error "eco: [$net getName] lost its driver with the old enable"
  }
}
note "removed with record_enable_q: [lrange $removed [llength $fill] end]"

# Scan
# The new registers join the chain at the estimator link nearest the
# window, in a walk from nearest to next nearest.
set best {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match "u_estimator.*" $name] || [$inst findITerm SCD] eq "NULL" || [lsearch $flops $inst] >= 0} {
    continue
  }
  set link [[$inst findITerm SCD] getNet]
  set before [driver_inst $link]
  if {$before eq "NULL" || ![string match "u_estimator.*" [string map {\\ ""} [$before getName]]]
      || [$before findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst $link]
  }
}
lassign $best distance chain_next chain_link
set previous $chain_link
foreach flop $flops {
  [$flop findITerm SCD] connect $previous
  touch $previous
  set previous [pin_net $flop Q]
}
move_load [$chain_next findITerm SCD] $previous
note "scan: [llength $flops] registers joined before [$chain_next getName]"

# Fanout
# A release 1.0 net that the new cells load past the kit's limit of 8
# gets buffers of its own for the new loads, on the net itself or, where
# it is full, on the net above its driving buffer.
set fanout_limit 8
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set spread 0
foreach net [dict keys $touched_nets] {
  if {[catch {$net getName}] || [lsearch -exact $new_nets $net] >= 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [input_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set added [lmap iterm $loads {expr {[lsearch -exact $new_cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
  set buffers [expr {([llength $added] + $fanout_limit - 1) / $fanout_limit}]
  set source $net
  set others [expr {[llength $loads] - [llength $added]}]
  while {$others + $buffers > $fanout_limit} {
    set driver [driver_inst $source]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      error "eco: no room for [llength $added] new loads on [$net getName] or above it"
    }
    set source [pin_net $driver A]
    set others [llength [input_loads $source]]
  }
  for {set first 0} {$first < [llength $added]} {incr first $fanout_limit} {
    set branch [gate sg13g2_buf_2 eco_fanout_$spread X [list A $source]]
    incr spread
    foreach iterm [lrange $added $first [expr {$first + $fanout_limit - 1}]] {
      move_load $iterm $branch
    }
  }
  note "[$net getName]: [llength $added] new loads behind buffers on [$source getName]"
}

# Placement
# New cells start at the window's centre, and legalisation may move only
# them: every other cell is locked.
dict for {inst status} $held {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
connect_supplies eco
detailed_placement
check_placement -verbose

# Repair of the new nets alone
# Release 1.0's cells and nets may not be touched; repair sizes, buffers
# and delays only what the change added.
set old_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $new_nets $net] < 0} {
    $net setDoNotTouch 1
    lappend old_nets $net
  }
}
dict for {inst status} $held {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design {*}$::env(FLOW_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin [expr {$hold_margin + 0.05}]
set hold_added [lmap inst [$block getInsts] {expr {[dict exists $cells_before_hold [$inst getName]] ? [continue] : $inst}}]
name_hold_cells $hold_added $reports/eco_hold_cells.rpt
# A hold cell takes no name of a removed cell, which the frozen check
# would read as that cell moved.
foreach inst $hold_added {
  if {[lsearch -exact $removed [$inst getName]] >= 0} {
    regexp {^(.*_)(\d+)$} [$inst getName] -> stem number
    while {[$block findInst $stem$number] ne "NULL" || [lsearch -exact $removed $stem$number] >= 0} {
      incr number
    }
    $inst rename $stem$number
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $held $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
}
detailed_placement
check_placement -verbose
connect_supplies eco

# Routing of every net whose pins changed
set rerouted 0
foreach net [dict keys $touched_nets] {
  if {[catch {$net getName}] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
dict for {inst status} $held {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
}
foreach net $old_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

# The window is filled again, under its own prefix.
filler_placement -prefix ECO_FILL_ $fill_cells
connect_supplies eco
set faults [wiring_faults]

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# Summary
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $held $inst] && [$inst getMaster] ni [lmap m $fill_cells {$db findMaster $m}]} {
    incr added
  }
}
set violations [route_violations $reports/eco_drc.rpt $reports/eco_drc_final.rpt]
note "cells added [expr {$added}], hold cells [llength $hold_added], nets rerouted $rerouted"
note "router violations $violations, antenna violations $antennas, wiring faults $faults"

# Scan chains as they now run, from scan_in to scan_out, in the stitching
# report's form
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [chain_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set chain_report [open $reports/scan_chains.rpt w]
set lengths {}
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops_in_chain 0
  set lockups 0
  set wire 0
  set first ""
  set last ""
  set location {}
  while {[set inst [chain_load $net]] ne ""} {
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr lockups
    } else {
      incr flops_in_chain
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
    }
    lassign [$inst getLocation] x y
    if {[llength $location]} {
      set wire [expr {$wire + abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    }
    set location [list $x $y]
    set net [pin_net $inst Q]
    if {$flops_in_chain > 10000} {
      error "eco: scan chain $chain does not end"
    }
  }
  lappend lengths $flops_in_chain
  incr latches $lockups
  puts $chain_report [format "chain %d: %4d flops, %d lockup latches, %7.0f um, %s to %s" $chain $flops_in_chain $lockups \
    [expr {$wire / double($dbu)}] $first $last]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $chain_report [format "chains %d, %d to %d flops (%.2f%%), %d lockup latches" $scan_chains $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}] $latches]
close $chain_report
note "scan chains $shortest to $longest flops"

# Start cells that the change removed, for the sign-off's frozen check
set frozen [open [file rootname $::env(FLOW_OUT)]_removed.txt w]
foreach name $removed {
  puts $frozen $name
}
close $frozen
set frozen [open [file rootname $::env(FLOW_OUT)]_clock.txt w]
foreach inst [concat $flops [lmap net $leaf_nets {driver_inst $net}]] {
  puts $frozen [$inst getName]
}
close $frozen

extract_for_timing $platform_dir/IHP_rcx_patterns.rules
report_scene_slack eco $reports/eco_scenes.rpt
report_clock_slack eco $reports/eco_slow.rpt slow
report_hold_cells eco $reports/eco_hold_summary.rpt
close $eco_report
