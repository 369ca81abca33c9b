# SRAM clock leads on the routed block, measured with extracted wires
# The clock tree stage taps each SRAM clock pin's lead buffer from
# placement estimates, and after routing the leads land up to 0.15 ns away
# from sram_lead. Here each lead is measured at the slow corner against its
# domain's mean register arrival, and a buffer whose lead lies outside
# lead_window moves to another tree net, which is routed again. Moving a
# buffer changes the load on two tree nets, so every lead and mean is
# extracted and measured again after each reroute. Each pass is a session
# of its own, because extraction drops the router's patches from the
# database: a pass measures, moves and routes, and writes its database
# before anything is extracted again. A pass that finds every lead inside
# the window writes nothing.

set timing_corners {slow typ fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/supply.tcl
source [file dirname [info script]]/clocks.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign $signal_layers bottom_layer top_layer
set db [ord::get_db]

set roots {}
foreach domain $clock_domains {
  dict set roots $domain [[[$block findInst u_${domain}_clock_mux.u_mux] findITerm X] getNet]
}

# Lead buffers and their SRAM pins
set leads {}
foreach inst [$block getInsts] {
  if {![string match sram_lead_* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "sram_lead: [$inst getName] drives [llength $loads] pins, not one SRAM clock pin"
  }
  set sram_pin [lindex $loads 0]
  set pin_name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
  set domain ""
  dict for {name root} $roots {
    foreach tap [tree_taps $root] {
      if {[lindex $tap 0] eq [[$inst findITerm A] getNet]} {
        set domain $name
      }
    }
  }
  if {$domain eq ""} {
    error "sram_lead: [$inst getName] hangs on no tree net of a domain"
  }
  dict set leads [$inst getName] [list $pin_name $domain $sram_pin]
}
puts "sram_lead: [dict size $leads] lead buffers"

proc manhattan_um {iterm_a iterm_b} {
  global dbu
  lassign [$iterm_a getAvgXY] found xa ya
  lassign [$iterm_b getAvgXY] found xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($dbu)}]
}

# Each lead at slow: the domain's mean register arrival less the SRAM
# pin's arrival, with the tap that drives the buffer and its arrival
proc measure_leads {} {
  global leads
  set means {}
  set table {}
  dict for {buffer entry} $leads {
    lassign $entry pin_name domain sram_pin
    set clock ${domain}_clk
    if {![dict exists $means $domain]} {
      dict set means $domain [mean_latency [register_clock_pins $clock] slow $clock]
    }
    set mean [dict get $means $domain]
    set arrival [pin_latency $pin_name slow $clock]
    set tap_net [[[[ord::get_db_block] findInst $buffer] findITerm A] getNet]
    set tap_driver [driver_of $tap_net]
    set tap_pin [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]
    set tap_arrival [pin_latency $tap_pin slow $clock]
    dict set table $buffer [dict create pin $pin_name domain $domain mean $mean arrival $arrival \
      lead [expr {$mean - $arrival}] tap [$tap_net getName] tap_arrival $tap_arrival \
      path [expr {$arrival - $tap_arrival}] distance [manhattan_um $tap_driver $sram_pin]]
  }
  return $table
}

# Boxes where no lead buffer may stand: macros with their halos and hard
# placement blockages
proc blocked_boxes {} {
  global block macro_halo dbu
  set boxes {}
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc in_core_rows {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc slide_place_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return [in_core_rows $x $y]
}

# The best size and place along the lead for one buffer, or nothing when
# no offset brings its lead inside the aim. Every other lead must stay
# inside the aim too, since a buffer on the same tap sees the tap's wire.
proc slide_lead {buffer table} {
  global block dbu leads lead_sizes slide_step slide_far slide_near_margin slide_max_slew
  global aim_low aim_high sram_lead platform_dir report pass
  set inst [$block findInst $buffer]
  lassign [dict get $leads $buffer] pin_name domain sram_pin
  set driver [driver_of [[$inst findITerm A] getNet]]
  lassign [$driver getAvgXY] found dx dy
  lassign [$sram_pin getAvgXY] found sx sy
  set length [expr {hypot($dx - $sx, $dy - $sy)}]
  if {$length <= 0} {
    return ""
  }
  set ux [expr {($dx - $sx) / $length}]
  set uy [expr {($dy - $sy) / $length}]
  set near [expr {-(($length / $dbu) - $slide_near_margin)}]
  lassign [$inst getLocation] home_x home_y
  set home_size [[$inst getMaster] getName]
  set boxes [blocked_boxes]

  estimate_parasitics -placement
  set base {}
  dict for {other row} $table {
    dict set base $other [pin_latency [dict get $row pin] slow [dict get $row domain]_clk]
  }
  set best ""
  $inst setDoNotTouch 0
  foreach size $lead_sizes {
    replace_cell $buffer $size
    for {set offset [expr {int($near / $slide_step) * $slide_step}]} {$offset <= $slide_far} \
        {incr offset $slide_step} {
      set x [expr {round($dx + $offset * $dbu * $ux)}]
      set y [expr {round($dy + $offset * $dbu * $uy)}]
      if {![slide_place_free $x $y $boxes]} {
        continue
      }
      $inst setLocation $x $y
      estimate_parasitics -placement
      set slew [get_property [get_pins $pin_name] slew_max_rise]
      if {$slew > $slide_max_slew} {
        continue
      }
      set own ""
      set others_inside 1
      dict for {other row} $table {
        set now [pin_latency [dict get $row pin] slow [dict get $row domain]_clk]
        set lead [expr {[dict get $row lead] - ($now - [dict get $base $other])}]
        if {$other eq $buffer} {
          set own $lead
        } elseif {([dict get $row lead] >= $aim_low && [dict get $row lead] <= $aim_high)
                  && ($lead < $aim_low || $lead > $aim_high)} {
          set others_inside 0
        }
      }
      if {!$others_inside || $own < $aim_low || $own > $aim_high} {
        continue
      }
      set score [expr {abs($own - $sram_lead)}]
      if {$best eq "" || $score < [lindex $best end]} {
        set best [list $size $x $y $offset $own $score]
      }
    }
  }
  replace_cell $buffer $home_size
  $inst setLocation $home_x $home_y
  $inst setDoNotTouch 1
  extract_for_timing $platform_dir/IHP_rcx_patterns.rules
  if {$best eq ""} {
    puts $report [format "pass %d: %s finds no size or place along its lead inside the aim" $pass $pin_name]
    return ""
  }
  return [lrange $best 0 end-1]
}

proc write_leads {out pass table} {
  dict for {buffer row} $table {
    set line [format "%-4s %-26s %-5s %8.3f %8.3f %7.3f %7.3f %6.0f  %s" $pass [dict get $row pin] \
      [dict get $row domain] [dict get $row mean] [dict get $row arrival] [dict get $row lead] \
      [dict get $row path] [dict get $row distance] [dict get $row tap]]
    puts $out $line
    puts "sram_lead: $line"
  }
}

# Delay from a tap's driver to the SRAM pin against their distance, fitted
# over every lead buffer as routed. The buffer stands at its tap's driver.
proc fit_path {table} {
  global lead_buffer_delay lead_wire_delay
  set n [dict size $table]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  dict for {buffer row} $table {
    set x [dict get $row distance]
    set y [dict get $row path]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set spread [expr {$n * $sxx - $sx * $sx}]
  if {$n < 3 || $spread <= 0} {
    return [list $lead_buffer_delay $lead_wire_delay]
  }
  set slope [expr {($n * $sxy - $sx * $sy) / $spread}]
  if {$slope <= 0} {
    return [list $lead_buffer_delay $lead_wire_delay]
  }
  return [list [expr {($sy - $slope * $sx) / $n}] $slope]
}

# A lead is moved when it lies within lead_guard of the window's edges,
# since the hold repair after this stage reroutes nets beside the trees
# and moved a lead of 0.251 ns to 0.250 in the first layout that used it.
set lead_window {0.25 0.35}
set lead_guard 0.005

# A lead inside the window moves only when the guess for its new tap is
# lead_gain nearer sram_lead than the lead as measured. Guesses came 0.02
# ns late to 0.05 ns early, and a lead of 0.345 ns moved for 7 ps of
# promised gain landed at 0.255 ns.
set lead_gain 0.015

# Slide along the lead
# A buffer stands at its tap's driver. When no size brings its lead inside
# the aim, it may slide along the line from the SRAM pin through the
# driver: away from the pin, the lead wire grows and the pin comes later;
# towards it, the tap net takes the wire from a stronger driver and the
# pin comes earlier. This is the fine step that sizes lack: with the
# spares, u_hist2's lead was 0.355 ns on sg13g2_buf_2 at 511 um, and the
# step to sg13g2_buf_1 swung it to 0.239 ns. Each offset is timed on
# placement estimates, and the change against the estimate at the
# buffer's present place and size is added to the extracted lead, so the
# estimate's own bias drops out, and the wires are extracted again after.
# The mean stays as extracted: the slide
# moves at most slide_far um of wire onto a tree net of at most 8 pins.
set slide_step 10
set slide_far 200
set slide_near_margin 40
# The SRAM clock pins accept 0.5952 ns of slew in the slow model; the
# slide keeps 0.1 ns of that for the reroute.
set slide_max_slew 0.5

# Sizes that a lead buffer may take, from the clock tree's sg13g2_buf_8
set lead_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lassign $lead_window lead_low lead_high
set aim_low [expr {$lead_low + $lead_guard}]
set aim_high [expr {$lead_high - $lead_guard}]
set pass $::env(FLOW_PASS)
set last_pass $::env(FLOW_LAST_PASS)
set report [open $reports/sram_lead_pass$pass.rpt w]
if {$pass == 0} {
  puts $report "SRAM clock leads at slow with extracted wires, window $lead_low to $lead_high ns"
  puts $report [format "%-4s %-26s %-5s %8s %8s %7s %7s %6s  %s" pass pin clock mean_ns pin_ns lead_ns path_ns dist tap]
}

extract_for_timing $platform_dir/IHP_rcx_patterns.rules
set table [measure_leads]
write_leads $report $pass $table
set outside [dict keys [dict filter $table script {buffer row} {
  expr {[dict get $row lead] < $aim_low || [dict get $row lead] > $aim_high}}]]
set failing [dict keys [dict filter $table script {buffer row} {
  expr {[dict get $row lead] < $lead_low || [dict get $row lead] > $lead_high}}]]

if {[llength $outside] == 0 || ($pass >= $last_pass && [llength $failing] == 0)} {
  puts $report "pass $pass: every lead inside the window, [llength $outside] within $lead_guard ns of its edges"
  close $report
  report_clock_trees sram_lead $reports/sram_lead_clocks.rpt $clock_domains
  report_stage sram_lead $reports/sram_lead_summary.rpt [dict create "lead buffers" [dict size $leads] \
    "passes that moved buffers" $pass]
  exit
}
if {$pass >= $last_pass} {
  foreach buffer $failing {
    set row [dict get $table $buffer]
    puts $report [format "OUTSIDE %s lead %.3f ns after %d passes" [dict get $row pin] [dict get $row lead] $pass]
  }
  close $report
  error "sram_lead: [llength $failing] leads outside $lead_low to $lead_high ns after $pass passes\
    ([join [lmap buffer $failing {dict get $table $buffer pin}] {, }])"
}
if {$pass == 0} {
  report_clock_trees sram_lead_before $reports/sram_lead_before_clocks.rpt $clock_domains
}

set fill_masters [lmap name $fill_cells {$db findMaster $name}]
set fill 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "sram_lead: $fill fill cells removed"
global_route -start_incremental
lassign [fit_path $table] path_base path_slope
puts $report [format "pass %d: path from tap to pin %.3f ns + %.5f ns/um, %d leads outside" \
  $pass $path_base $path_slope [llength $outside]]

# New taps
# Each candidate is a net of the domain's tree that drives fewer than 8
# pins and may be touched. The pin's arrival from it is the tap's arrival
# plus the fitted path over the distance to the SRAM pin. The fit holds
# only over the distances that it was made from: a first layout's guess
# for a tap 1,700 um away came 90 ps early.
set longest [tcl::mathfunc::max {*}[lmap {buffer row} $table {dict get $row distance}]]
set moved {}
set touched {}
foreach buffer $outside {
  set row [dict get $table $buffer]
  lassign [dict get $leads $buffer] pin_name domain sram_pin
  set target [expr {[dict get $row mean] - $sram_lead}]
  set inst [$block findInst $buffer]
  set input [$inst findITerm A]
  set old_net [$input getNet]

  # Size on the same tap
  # The buffer's size moves its pin by tens of picoseconds without another
  # wire, and the timer gives that exactly on the extracted nets. The first
  # 8.0 ns layout had a lead with no tap inside the window: one tap gave
  # 0.205 ns and the next 0.378 ns, and the pass went back and forth
  # between them. So each size is timed first, and the tap moves only when
  # no size brings the lead inside the aim.
  set size_now [[$inst getMaster] getName]
  set best_size [list $size_now [dict get $row lead]]
  $inst setDoNotTouch 0
  foreach size $lead_sizes {
    replace_cell $buffer $size
    set lead [expr {[dict get $row mean] - [pin_latency $pin_name slow ${domain}_clk]}]
    if {abs($lead - $sram_lead) < abs([lindex $best_size 1] - $sram_lead)} {
      set best_size [list $size $lead]
    }
  }
  lassign $best_size size lead
  if {$lead >= $aim_low && $lead <= $aim_high} {
    replace_cell $buffer $size
    $inst setDoNotTouch 1
    if {$size ne $size_now} {
      lappend moved $inst
      foreach changed [list $old_net [[$inst findITerm X] getNet]] {
        dict set touched [$changed getName] $changed
      }
    }
    puts $report [format "pass %d: %s keeps its tap, %s to %s gives a lead of %.3f ns" $pass $pin_name \
      $size_now $size $lead]
    continue
  }
  replace_cell $buffer $size_now
  $inst setDoNotTouch 1
  set slide [slide_lead $buffer $table]
  if {$slide ne ""} {
    lassign $slide size x y offset lead
    $inst setDoNotTouch 0
    replace_cell $buffer $size
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    lappend moved $inst
    foreach changed [list $old_net [[$inst findITerm X] getNet]] {
      dict set touched [$changed getName] $changed
    }
    puts $report [format "pass %d: %s slides %+.0f um from its tap's driver on %s, lead expected at %.3f ns" \
      $pass $pin_name $offset $size $lead]
    continue
  }
  set best ""
  foreach tap [tree_taps [dict get $roots $domain]] {
    lassign $tap net driver_pin
    if {$net eq $old_net || [$net isDoNotTouch] || [string match sram_lead_* [$net getName]]
        || [llength [$net getITerms]] > 8} {
      continue
    }
    set driver [driver_of $net]
    set distance [manhattan_um $driver $sram_pin]
    if {$distance > $longest || [catch {pin_latency $driver_pin slow ${domain}_clk} tap_arrival]} {
      continue
    }
    set guess [expr {$tap_arrival + $path_base + $path_slope * $distance}]
    if {$best eq "" || abs($guess - $target) < abs([lindex $best 2] - $target)} {
      set best [list $net $driver $guess]
    }
  }
  if {$best eq ""} {
    puts $report "pass $pass: $pin_name has no tap to move to"
    continue
  }
  lassign $best net driver guess
  set lead [dict get $row lead]
  set inside [expr {$lead >= $lead_low && $lead <= $lead_high}]
  if {abs($guess - $target) >= abs([dict get $row arrival] - $target)
      || ($inside && abs($guess - $target) > abs([dict get $row arrival] - $target) - $lead_gain)} {
    puts $report [format "pass %d: %s keeps its tap, no other comes nearer %.3f ns" $pass $pin_name $target]
    continue
  }
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setDoNotTouch 1
  lappend moved $inst
  foreach changed [list $old_net $net [[$inst findITerm X] getNet]] {
    dict set touched [$changed getName] $changed
  }
  puts $report [format "pass %d: %s from %s to %s, pin expected at %.3f ns for %.3f" $pass $pin_name \
    [$old_net getName] [$net getName] $guess $target]
}
close $report
if {[llength $moved] == 0 && [llength $failing]} {
  error "sram_lead: [llength $failing] leads outside $lead_low to $lead_high ns and no buffer can move\
    ([join [lmap buffer $failing {dict get $table $buffer pin}] {, }])"
}
if {[llength $moved] == 0} {
  puts "sram_lead: no buffer can come nearer, every lead inside the window"
  report_clock_trees sram_lead $reports/sram_lead_clocks.rpt $clock_domains
  exit
}

# Only the moved buffers are legalised, every other cell held.
set held {}
foreach inst [$block getInsts] {
  if {$inst in $moved} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
connect_supplies sram_lead

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/sram_lead_congestion.rpt
detailed_route -output_drc $reports/sram_lead_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/sram_lead_antennas.rpt]
filler_placement $fill_cells
connect_supplies sram_lead
set faults [wiring_faults]
set violations [route_violations $reports/sram_lead_drc.rpt $reports/sram_lead_drc_final.rpt]
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
report_stage sram_lead_pass$pass $reports/sram_lead_summary_pass$pass.rpt [dict create \
  "buffers moved" [llength $moved] "nets rerouted" [dict size $touched] "router violations" $violations \
  "antenna violations" $antennas "wiring faults" $faults]
puts "sram_lead: pass $pass moved [llength $moved] buffers, [dict size $touched] nets rerouted,\
  $violations router violations, $antennas antenna violations, $faults wiring faults"
