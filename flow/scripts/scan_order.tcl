set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8

proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# leaf groups
# Flip-flops on one leaf net of the tree are clocked within a few
# picoseconds of each other, so a chain that walks one leaf after the other
# needs hold buffers only where it changes leaf.
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set domain [scan_clock_port $clock_pin]
  if {$domain ni {core_clk reg_clk}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend groups [[$clock_pin getNet] getName] [list $inst $domain $x $y]
}

# The groups are walked in the serpentine of the placement stage, with
# bands as tall as a leaf cluster: strips cut at the middle of the macros,
# bands within a strip, and the direction turned in every other band.
set core [$block getCoreArea]
set top_line [expr {[$core yMax] - 1000}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] <= $top_line && [$box yMax] >= $top_line} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
}
set runs {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  if {[llength $runs] > 0 && $left - [lindex $runs end 1] < 5000} {
    lset runs end 1 [expr {max($right, [lindex $runs end 1])}]
  } else {
    lappend runs [list $left $right]
  }
}
set cuts {}
foreach run $runs {
  lassign $run left right
  if {$left - [$core xMin] > 5000 && [$core xMax] - $right > 5000} {
    lappend cuts [expr {($left + $right) / 2}]
  }
}
set band_count [expr {int(round([$core dy] / 30000.0))}]
if {$band_count % 2 == 0} {
  incr band_count
}
set band_height [expr {double([$core dy]) / $band_count}]

set keyed {}
dict for {net_name members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 2]}]
    set sum_y [expr {$sum_y + [lindex $member 3]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set strip 0
  foreach cut $cuts {
    if {$x >= $cut} {
      incr strip
    }
  }
  set band [expr {min($band_count - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
  if {$strip % 2 == 0} {
    set band [expr {$band_count - 1 - $band}]
  }
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  lappend keyed [list [expr {$strip * $band_count + $band}] $along $members]
}
set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

# Within a group each step goes to the nearest flip-flop not yet taken,
# starting next to the end of the group before.
set flops {}
set last_x [$core xMin]
set last_y [$core yMin]
foreach group $keyed {
  set members [lindex $group 2]
  while {[llength $members] > 0} {
    set best 0
    set best_distance 1e18
    set i 0
    foreach member $members {
      set distance [expr {abs([lindex $member 2] - $last_x) + abs([lindex $member 3] - $last_y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend flops $member
    set last_x [lindex $member 2]
    set last_y [lindex $member 3]
  }
}
set flop_count [llength $flops]

# chains
# A chain with both clocks starts and ends in core_clk, the clock that its
# scan ports are timed against, with its reg_clk part in the middle. Ended
# in reg_clk, whose tree is 300 ps shorter, scan_out needed hold delay in
# shift that broke its budget in func, and started in reg_clk, scan_in
# missed its budget into the flop in func. The core_clk flop nearest the
# end of the reg_clk part closes the chain. No part ends on a
# synchronizer's first stage.
proc order_stage_one {flop} {
  string match *stage1_q* [[lindex $flop 0] getName]
}

proc order_settle_end {part} {
  for {set i [expr {[llength $part] - 1}]} {$i >= 0} {incr i -1} {
    if {![order_stage_one [lindex $part $i]]} {
      set tail [lindex $part $i]
      return [concat [lreplace $part $i $i] [list $tail]]
    }
  }
  error "scan chain part of synchronizer first stages only"
}

set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set end [expr {($c + 1) * $flop_count / $chain_count}]
  set run [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set first_domain [lindex $run 0 1]
  set leading {}
  set trailing {}
  foreach flop $run {
    if {[lindex $flop 1] eq $first_domain} {
      lappend leading $flop
    } else {
      lappend trailing $flop
    }
  }
  if {[llength $trailing] == 0} {
    lappend chains [list [order_settle_end $leading]]
    continue
  }
  if {$first_domain eq "core_clk"} {
    set core_flops $leading
    set register_part [order_settle_end $trailing]
  } else {
    set core_flops $trailing
    set register_part [order_settle_end $leading]
  }
  lassign [lrange [lindex $register_part end] 2 3] end_x end_y
  set closing -1
  set closing_distance 1e18
  set i 0
  foreach flop $core_flops {
    set distance [expr {abs([lindex $flop 2] - $end_x) + abs([lindex $flop 3] - $end_y)}]
    if {![order_stage_one $flop] && $distance < $closing_distance} {
      set closing $i
      set closing_distance $distance
    }
    incr i
  }
  set closing_flop [lindex $core_flops $closing]
  set core_part [order_settle_end [lreplace $core_flops $closing $closing]]
  lappend chains [list $core_part $register_part [list $closing_flop]]
}

# old lockup latches
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    # its loads are stitched again below
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      foreach load [$output getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $output
    }
  }
}

# stitching
set lockup_latch [$db findMaster DLLx1_ASAP7_75t_R]
set lockup_count 0
for {set c 0} {$c < $chain_count} {incr c} {
  set previous [$block findNet "scan_in_buffered_$c"]
  if {$previous eq "NULL"} {
    error "scan_in\[$c\] has no buffered net to start from"
  }
  set lengths {}
  foreach part [lindex $chains $c] {
    if {[llength $lengths] > 0} {
      set launch [lindex $last_flop 0]
      set latch [odb::dbInst_create $block $lockup_latch "scan_lockup_${c}_$lockup_count"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${c}_${lockup_count}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      incr lockup_count
    }
    foreach flop $part {
      set inst [lindex $flop 0]
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
        $output connect $previous
      }
      set last_flop $flop
    }
    lappend lengths "[llength $part] [lindex $part 0 1]"
  }

  set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set output_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq ""} {
    error "scan_out\[$c\] is not driven through a port buffer"
  }
  set buffer_input [$output_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan chain $c along the clock leaves: [join $lengths { + }]"
}

# buffers left without a load
# Repair put buffers into some scan hops of the placement order. Those that
# now drive nothing are removed, together with any chain of them.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    # dummy loads of the tree have no output net and stay
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
    incr removed
    set changed 1
  }
}
puts "scan order: [llength $keyed] clock leaves, $flop_count flops, $lockup_count lockup latches, $removed unloaded buffers removed"
