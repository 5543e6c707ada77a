suppress_message STA 1212

# Threshold-flavour ECO on the routed layout
#
# The detailed route loses setup slack against the estimate of the global
# route, and a change that moves or adds a pin needs a second full detailed
# route at this size (E12). The three threshold flavours of a cell (R, L, SL)
# share one footprint and one set of pin shapes and differ only in their
# implant layers, so a swap between them leaves every wire as it is. This
# stage brings the port registers' clock arrivals near the mean by swapping
# clock buffers, repairs setup and slew by swapping cells to a faster
# flavour, and hold by swapping cells on short paths to a slower one, on the
# extracted routed layout. It then proves that no cell was added, removed or moved,
# that no connection changed, and that each changed cell kept its function
# and size; applies the swaps to a fresh copy of the routed database; and
# proves there that every routed net kept its wire. It stops otherwise.

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_DIR)/5_route.odb
set ::clock_tree_built 1

# Only flavour swaps happen here, so every cell may take the flavour of
# its own kind, including those that the placement and repair steps bar
# from new use.

# parasitics of the routed wires, as the final stage extracts them
source $::env(SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
# The resizer tells the global router of every swapped cell, which stopped
# a session that had not routed (signal 11 in GlobalRouter::addDirtyNet).
# An incremental global route, started and ended with no change between,
# prepares the router. The resizer's swaps still take the wires of the nets
# on each swapped cell in this session (535 nets in R14, found by the
# sign-off's LVS, and again with the route ended), so this session only
# decides the swaps, and they are applied to a fresh copy of the routed
# database at the end.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -start_incremental
global_route -end_incremental
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/5_4_vt_eco_start.spef
read_spef -corner slow $::env(STAGE_DIR)/5_4_vt_eco_start.spef
read_spef -corner fast $::env(STAGE_DIR)/5_4_vt_eco_start.spef

# The constraints come after the parasitics: the port budgets follow the
# clock latency that the session computes when they are read, and that
# latency must include the wires.
read_sdc $::env(CONSTRAINTS_DIR)/tte_func.sdc
source $::env(FLOW_SCRIPTS)/modes.tcl

set block [ord::get_db_block]
set report [open $::env(STAGE_DIR)/5_4_vt_eco.rpt w]

# worst slack in ps for each corner, under the constraints that are
# loaded: setup and hold, or hold alone where setup has no meaning (with
# the test controls free, scan_en lets shift paths count at speed)
proc slack_line {label checks} {
  set fields {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set field $corner
    if {"setup" in $checks} {
      append field [format " setup %7.1f" [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    }
    append field [format " hold %7.1f" [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    lappend fields $field
  }
  set line [format "%-34s %s" $label [join $fields ", "]]
  puts $line
  puts $::report $line
}

# every mode's slack, with the case analysis of each
proc report_modes {stage} {
  hold_at_speed_modes 0
  slack_line "$stage, test_mode 0" {setup hold}
  hold_at_speed_modes 1
  slack_line "$stage, test_mode 1" {setup hold}
  free_test_controls
  slack_line "$stage, test controls free" {hold}
  read_shift_constraints
  slack_line "$stage, shift" {hold}
  read_func_constraints
}

# The flavour is the last field of the cell name: NAND2xp5_ASAP7_75t_SL.
proc flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# the next flavour in the given direction, or an empty string
proc other_flavour {master_name direction} {
  set parts [flavour_of $master_name]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base flavour
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set next [lindex $order [expr {[lsearch $order $flavour] + 1}]]
  if {$next eq ""} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$base$next]
  if {[llength $lib_cell] == 0} {
    return ""
  }
  return [lindex $lib_cell 0]
}

# the state of every cell before the ECO: master, place and connections
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
}
set before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}


report_modes "routed"

# port register clocks
# Sign-off holds the clock arrival of every core_clk port register within
# 5% of the period of the mean arrival (45.45 ps), a bound that the tree
# builder does not see: in R18 the core reset synchronizer's first stage
# arrived 47.2 ps after the mean at SS. A port register further than 38 ps
# from the mean at either corner has the buffers of its clock path swapped
# to the next faster flavour (or the next slower one if it is early), from
# the leaf upwards, until it is within 38 ps. The mean counts every
# register, as the constraints' helper computes it.
set port_skew_target 38
proc port_registers {} {
  set clock_pins {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [llength $clock_pin] == 1} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set start [lindex [[$end path] pins] 0]
    if {![$start is_top_level_port] && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $start] ref_name]]} {
      dict set clock_pins [get_full_name $start] 1
    }
  }
  return [dict keys $clock_pins]
}

# the distance in ps from the mean arrival at each corner, as {corner ps}
proc arrival_offsets {pin_name means} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    return {}
  }
  set offsets {}
  dict for {corner time} [dict get $times core_clk] {
    dict set offsets $corner [expr {1e12 * $time - [dict get $means $corner]}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc clock_means {} {
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  return $means
}

# buffers and inverters of the clock path, leaf first
proc clock_path_cells {pin_name} {
  set cells {}
  set net [get_nets -of_objects [get_pins $pin_name]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
      break
    }
    lappend cells $inst
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
  }
  return $cells
}

hold_at_speed_modes 0
set port_pins [port_registers]
set means [clock_means]
set port_swaps 0
set port_worst_before 0.0
set port_worst_after 0.0
foreach pin_name $port_pins {
  set offsets [arrival_offsets $pin_name $means]
  if {$offsets eq ""} {
    continue
  }
  set worst [worst_offset $offsets]
  if {abs($worst) > abs($port_worst_before)} {
    set port_worst_before $worst
  }
  if {abs($worst) <= $port_skew_target} {
    continue
  }
  # only the leaf and the two levels above it, which feed few registers
  foreach inst [lrange [clock_path_cells $pin_name] 0 2] {
    set other [other_flavour [get_property $inst ref_name] [expr {$worst > 0 ? "faster" : "slower"}]]
    if {$other eq ""} {
      continue
    }
    replace_cell $inst $other
    incr port_swaps
    puts "port clock: [get_full_name $inst] to [get_name $other] for $pin_name ([format %.1f $worst] ps)"
    set means [clock_means]
    set worst [worst_offset [arrival_offsets $pin_name $means]]
    if {abs($worst) <= $port_skew_target} {
      break
    }
  }
}
foreach pin_name $port_pins {
  set offsets [arrival_offsets $pin_name $means]
  if {$offsets ne ""} {
    set worst [worst_offset $offsets]
    if {abs($worst) > abs($port_worst_after)} {
      set port_worst_after $worst
    }
  }
}
read_func_constraints
puts $report [format "%-34s %d port registers, worst %.1f to %.1f ps from the mean, %d swaps" \
  "port clocks under $port_skew_target ps" [llength $port_pins] $port_worst_before $port_worst_after $port_swaps]
report_modes "after port clock swaps"

# setup
# Swaps only: no buffering, sizing, pin swap, cloning or removal, which
# would move pins. On the routed R13 this extraction and the sign-off's
# gave the same worst at-speed path (-36.2 ps); the 20 ps margin leaves
# room for paths on which they differ.
set setup_margin 20
foreach test_mode {0 1} {
  hold_at_speed_modes $test_mode
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -verbose
}
free_test_controls
report_modes "after setup swaps"

# slew
# Nets are searched against a tighter limit than the Liberty's 320 ps, for
# room against the sign-off's extraction, and each driver of a violating
# pin takes the next faster flavour. A pin of the report that cannot be
# found again stops the stage.
set slew_search_limit 260
proc slew_violator_drivers {limit} {
  set drivers {}
  set lost {}
  set_max_transition $limit [current_design]
  set file $::env(STAGE_DIR)/5_4_vt_eco_slew.rpt
  report_check_types -max_slew -violators -scenes [sta::find_scene slow] > $file
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0} {
        lappend lost $pin_name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $stream
  read_func_constraints
  if {[llength $lost] > 0} {
    error "vt eco: [llength $lost] pins of the slew report not found: [lrange $lost 0 9]"
  }
  return [dict keys $drivers]
}
set slew_swaps 0
set slew_left {}
foreach round {1 2} {
  free_test_controls
  foreach name [slew_violator_drivers $slew_search_limit] {
    set inst [get_cells $name]
    set faster [other_flavour [get_property $inst ref_name] faster]
    if {$faster eq ""} {
      lappend slew_left $name
      continue
    }
    replace_cell $inst $faster
    incr slew_swaps
  }
}
free_test_controls
set slew_left [lsort -unique $slew_left]
puts $report [format "%-34s %d swaps, %d drivers without a faster flavour" \
  "slew under $slew_search_limit ps" $slew_swaps [llength $slew_left]]

# The search reads the slow corner. The fast corner's slews are the larger
# on long nets, so its pins over the Liberty's 320 ps are counted too; a
# swap cannot mend them, which needs the net split before routing.
set_max_transition 320 [current_design]
set file $::env(STAGE_DIR)/5_4_vt_eco_slew_fast.rpt
report_check_types -max_slew -violators -scenes [sta::find_scene fast] > $file
set fast_slew_pins 0
set stream [open $file]
foreach line [split [read $stream] \n] {
  if {[regexp {\(VIOLATED\)} $line]} {
    incr fast_slew_pins
  }
}
close $stream
puts $report [format "%-34s %d" "slew pins over 320 ps fast" $fast_slew_pins]

# hold
# Each path that misses hold, with its margin, gets its combinational
# cells swapped to the next slower flavour, one cell at a time from the
# start of the path, as long as the cell's output keeps 40 ps of setup
# slack. That slack is read with the test controls free, which also times
# scan shift paths at speed, so the guard is stricter than any mode.
# Clock tree cells and flip-flops are left alone.
set hold_margin 5
set hold_keep_setup 40
# The paths are read first into names, since a swap retimes the design
# and the path objects of the search do not outlive it.
proc hold_swaps {margin keep_setup} {
  set swaps 0
  foreach corner {fast slow} {
    set scene [sta::find_scene $corner]
    set paths {}
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
                   -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
      set drivers {}
      foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
          lappend drivers [get_full_name $pin]
        }
      }
      set end_pin [$end pin]
      lappend paths [list [get_full_name $end_pin] [$end_pin is_top_level_port] $drivers]
    }
    foreach path $paths {
      lassign $path end_name end_is_port drivers
      set end_object [expr {$end_is_port ? [get_ports $end_name] : [get_pins $end_name]}]
      foreach driver $drivers {
        if {[get_property $end_object slack_min] >= $margin * 1e-12} {
          break
        }
        set pin [get_pins $driver]
        set inst [get_cells -of_objects $pin]
        set ref [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $ref]} {
          continue
        }
        set slower [other_flavour $ref slower]
        if {$slower eq ""} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack eq "" || $setup_slack < $keep_setup * 1e-12} {
          continue
        }
        replace_cell $inst $slower
        incr swaps
      }
    }
  }
  return $swaps
}
free_test_controls
set hold_func [hold_swaps $hold_margin $hold_keep_setup]
read_shift_constraints
set hold_shift [hold_swaps $hold_margin $hold_keep_setup]
read_func_constraints
puts $report [format "%-34s %d swaps in the test modes, %d in shift" \
  "hold under $hold_margin ps" $hold_func $hold_shift]

report_modes "after the ECO"

# proof that only flavours changed
set changed 0
set faults {}
set flavour_counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set parts [flavour_of $master]
  if {$parts ne "" && ![string match TAPCELL* $master]} {
    dict incr flavour_counts [lindex $parts 1]
  }
  if {![dict exists $before $name]} {
    lappend faults "added $name"
    continue
  }
  if {[cell_state $inst] ne [dict get $before $name]} {
    lappend faults "moved or reconnected $name"
  }
  set old [dict get $masters_before $name]
  if {$old ne $master} {
    incr changed
    set old_parts [flavour_of $old]
    set old_master [[ord::get_db] findMaster $old]
    set new_master [$inst getMaster]
    if {$old_parts eq "" || $parts eq "" || [lindex $old_parts 0] ne [lindex $parts 0]
        || [$old_master getWidth] != [$new_master getWidth]
        || [$old_master getHeight] != [$new_master getHeight]} {
      lappend faults "$name changed from $old to $master"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend faults "cell count changed from [dict size $before] to [llength [$block getInsts]]"
}
puts $report [format "%-34s %d" "cells swapped" $changed]
puts $report [format "%-34s R %d, L %d, SL %d" "flavours after the ECO" \
  [dict get $flavour_counts R] [dict get $flavour_counts L] [dict get $flavour_counts SL]]
if {[llength $faults] > 0} {
  close $report
  error "vt eco: [llength $faults] changes beyond flavour swaps: [lrange $faults 0 9]"
}

# The swaps go onto a fresh copy of the routed database, by a plain master
# swap that keeps the wires, and every routed net must keep its wire
# there, entry for entry.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(STAGE_DIR)/5_route.odb
set routed_block [[$routed getChip] getBlock]
proc wire_state {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [$wire count]
    }
  }
  return $wires
}
set wires_before [wire_state $routed_block]
set applied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $masters_before $name]} {
    continue
  }
  set target [$routed_block findInst $name]
  if {$target eq "NULL" || ![$target swapMaster [$routed findMaster $master]]} {
    lappend faults "$name not swapped to $master in the routed copy"
    continue
  }
  incr applied
}
set wires_after [wire_state $routed_block]
set wire_faults 0
dict for {name count} $wires_before {
  if {![dict exists $wires_after $name]} {
    lappend faults "wire of $name removed"
    incr wire_faults
  } elseif {[dict get $wires_after $name] != $count} {
    lappend faults "wire of $name changed"
    incr wire_faults
  }
}
foreach target [$routed_block getInsts] {
  set inst [$block findInst [$target getName]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [[$target getMaster] getName]} {
    lappend faults "[$target getName] differs between the session and the routed copy"
  }
}
puts $report [format "%-34s %d" "swaps applied to the routed copy" $applied]
puts $report [format "%-34s %d of %d" "routed nets with their wires" \
  [expr {[dict size $wires_before] - $wire_faults}] [dict size $wires_before]]
close $report
if {[llength $faults] > 0} {
  error "vt eco: [llength $faults] faults in the routed copy: [lrange $faults 0 9]"
}

odb::write_db $routed $::env(STAGE_DIR)/5_4_vt_eco.odb
