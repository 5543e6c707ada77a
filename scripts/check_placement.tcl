if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# follows a pin back through buffers, inverters and clock gates to a port
# A placement without the timing-driven pass buffers scan_en 20 deep, so the
# search goes up to 64 cells back.
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 2.0) <= 0.01}] [format "outline %.2f x %.2f um, aspect %.3f (2:1)" \
  $core_width $core_height $aspect]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= 0.52 && $utilization <= 0.60}] \
  [format "utilization %.1f%% (54%% at the floorplan, 52%% to 60%% once placed)" [expr {100 * $utilization}]]

# macros
set expected {
  u_lookup.u_way0.u_macro R0 top
  u_lookup.u_way1.u_macro R0 below
  u_buffer.u_bank0_lo.u_macro MY top
  u_buffer.u_bank0_hi.u_macro R0 top
  u_buffer.u_bank1_lo.u_macro MY top
  u_buffer.u_bank1_hi.u_macro R0 top
  u_buffer.u_bank2_lo.u_macro MY top
  u_buffer.u_bank2_hi.u_macro R0 top
  u_buffer.u_bank3_lo.u_macro MY top
  u_buffer.u_bank3_hi.u_macro R0 top
  u_frag.u_context.u_macro R0 top
  u_chunk.u_link.u_macro R0 below
}
verdict [expr {[llength $macros] == 12}] "[llength $macros] macros (12)"
foreach {name orientation row} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set flush [expr {[$box yMax] == [$core yMax]}]
  set ok [expr {$inside && [$inst getOrient] eq $orientation && [$inst isFixed] &&
                ($row eq "below" ? !$flush : $flush)}]
  verdict $ok [format "macro %s at (%.3f, %.3f) %s %s, wanted %s fixed %s the north edge" $name \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus] $orientation \
    [expr {$row eq "top" ? "flush with" : "stacked below"}]]
}

set overlaps 0
foreach a $macros {
  foreach b $macros {
    set one [$a getBBox]
    set two [$b getBBox]
    if {[$a getId] < [$b getId] && [$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
        [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "macro overlaps $overlaps"

# keep-outs
# Rows are cut 1.08 um around every macro, so no cell may stand there.
set halo [expr {round(1.08 * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "cells inside macro keep-outs $intruders"

# pin sides and layers
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD $name] || [string match VSS $name]} {
    continue
  }
  switch -glob -- $name {
    rx_* { set side west }
    tx_* { set side east }
    default { set side south }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        lappend wrong_layer "$name $layer"
      }
      if {[$box xMin] == [$die xMin]} {
        set found west
      } elseif {[$box xMax] == [$die xMax]} {
        set found east
      } elseif {[$box yMin] == [$die yMin]} {
        set found south
      } elseif {[$box yMax] == [$die yMax]} {
        set found north
      }
    }
  }
  if {$found ne $side} {
    lappend wrong_side "$name on '$found', expected $side"
  }
}
verdict [expr {[llength $wrong_side] == 0}] \
  "pins off their side [llength $wrong_side] [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] \
  "pins off M4 and M5 [llength $wrong_layer] [lrange $wrong_layer 0 4]"

# signal layers
set top_level [$block getMaxRoutingLayer]
set top_layer [[[ord::get_db] getTech] findRoutingLayer $top_level]
set top_name [expr {$top_layer eq "NULL" ? "an unset layer" : [$top_layer getName]}]
verdict [expr {$top_layer ne "NULL" && $top_level <= 7}] "signal routing up to $top_name (M7)"

# supply layers
# Signals own M1 to M7. Supply may use the rails, the M5 collector straps
# and the M8 and M9 straps. Fill that pdngen adds to via stacks for minimum
# area is not a strap.
set supply_layers {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set stray [lmap layer $supply_layers {expr {$layer in {M1 M2 M5 M8 M9} ? [continue] : $layer}}]
verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers && [llength $stray] == 0}] \
  "supply wires on $supply_layers"

# scan
set plain 0
set scan 0
set enables_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    if {[source_port [$inst findITerm CLK]] in {core_clk reg_clk}} {
      incr plain
    }
  } elseif {[string match SDFH* $master]} {
    incr scan
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr enables_off
    }
  } elseif {[string match ICG* $master] && [source_port [$inst findITerm CLK]] in {core_clk reg_clk}} {
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr enables_off
    }
  }
}
verdict [expr {$plain == 0 && $scan > 0}] "scan flops $scan, plain core_clk and reg_clk flops $plain"
verdict [expr {$enables_off == 0}] "scan and clock gate enables off scan_en $enables_off"

if {$failures} {
  puts "check_placement: $failures failures"
  exit 1
}
puts "check_placement: all checks pass"
