suppress_message STA 1212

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
read_sdc $::env(CONSTRAINTS_DIR)/tte_func.sdc
source $::env(FLOW_SCRIPTS)/modes.tcl

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}

# parasitics of the routed wires
source $::env(SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/5_2_eco_start.spef
read_spef -corner slow $::env(STAGE_DIR)/5_2_eco_start.spef
read_spef -corner fast $::env(STAGE_DIR)/5_2_eco_start.spef

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_slack "routed, func"

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set hold_cells_before [llength [get_cells -quiet hold*]]

# repair on the routed parasitics
# This extraction finds less slew on long nets than the sign-off does (7
# nets over 288 ps on R11, where S11 found 167 pins over 320 ps), hence the
# 25% margin. Hold cells go only where the setup slack exceeds the margin,
# so that a D pin shared with a setup-critical path is left alone and the
# shorter branch is delayed instead.
free_test_controls
repair_design -slew_margin 25
foreach test_mode {0 1} {
  hold_at_speed_modes $test_mode
  repair_timing -setup -setup_margin 10 -verbose
}
free_test_controls
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
read_shift_constraints
repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
read_func_constraints

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that routed cells keep their places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $before $name] 0 0] eq [list [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps the wires of every net it is given. Nets on a new,
# moved or resized cell lose theirs, so that they are routed again to
# the cells' new pins.
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets on them, $destroyed wires removed"

# The detailed router deletes the guides once it has routed, and the
# global router passes over nets that have wires. A plain global route
# therefore routes exactly the nets without wires and saves their guides
# for the ECO's router, which found no guide at all after an incremental
# global route (R12, 1.5 million violations).
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(STAGE_DIR)/5_2_eco_congestion.rpt
set guided 0
dict for {name net} $changed_nets {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "eco: $guided of [dict size $changed_nets] changed nets have guides"

write_db $::env(STAGE_DIR)/5_2_eco.odb

# eco report
estimate_parasitics -global_routing
set report [open $::env(STAGE_DIR)/5_2_eco.rpt w]
puts $report [format "%-24s %9d" "cells changed" $changed_cells]
puts $report [format "%-24s %9d" "nets on changed cells" [dict size $changed_nets]]
puts $report [format "%-24s %9d" "wires removed" $destroyed]
puts $report [format "%-24s %9d" "hold cells before" $hold_cells_before]
puts $report [format "%-24s %9d" "hold cells after" [llength [get_cells -quiet hold*]]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-24s %9.1f ps" "eco setup wns $corner" \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $report [format "%-24s %9.1f ps" "eco hold wns $corner" \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
}
close $report
